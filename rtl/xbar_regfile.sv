// Control and status registers
module xbar_regfile
  import xbar_pkg::*;
#(
  parameter int NUM_VC = 4
) (
  input  logic                                    clk,
  input  logic                                    reset_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                                    scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                                    access_valid,
  input  logic                                    access_write,
  input  logic [11:0]                             access_addr,
  input  logic [31:0]                             access_wdata,
  output logic [31:0]                             access_rdata,
  output logic                                    access_error,
  input  logic [3:0]                              node_id_q,
  input  logic [NUM_PORTS-1:0]                    fault_sec,
  input  logic [NUM_PORTS-1:0]                    fault_ded,
  input  logic [NUM_PORTS-1:0]                    fault_link,
  input  logic [NUM_PORTS-1:0]                    fault_pkt,
  input  logic [NUM_PORTS-1:0]                    fault_credit,
  input  logic [NUM_PORTS-1:0]                    rx_accept,
  input  logic [NUM_PORTS-1:0]                    tx_grant,
  output logic [NUM_PORTS*NUM_CLASSES*RATE_W-1:0] rate,
  output logic                                    irq_level
);

  localparam int NUM_RATES = NUM_PORTS * NUM_CLASSES;
  localparam int FAULT_W = 5 * NUM_PORTS;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_FAULT = 12'h008;
  localparam logic [11:0] ADDR_IRQ_EN = 12'h00C;
  localparam logic [11:0] ADDR_RATE = 12'h040;
  localparam logic [11:0] ADDR_TX_COUNT = 12'h100;
  localparam logic [11:0] ADDR_RX_COUNT = 12'h120;

  localparam logic [31:0] ID_VALUE = 32'h5842_0101;

  logic                      id_select;
  logic                      config_select;
  logic                      fault_select;
  logic                      irq_enable_select;
  logic [NUM_RATES-1:0]      rate_select;
  logic [NUM_PORTS-1:0]      tx_count_select;
  logic [NUM_PORTS-1:0]      rx_count_select;
  logic                      register_write;
  logic [31:0]               config_value;
  logic [FAULT_W-1:0]        fault_q;
  logic [FAULT_W-1:0]        fault_set;
  logic [FAULT_W-1:0]        fault_clear;
  logic                      fault_enable;
  logic [FAULT_W-1:0]        irq_enable_q;
  logic                      irq_level_q;
  logic [RATE_W-1:0]         rate_q [NUM_RATES];
  logic [31:0]               tx_count_q [NUM_PORTS];
  logic [31:0]               rx_count_q [NUM_PORTS];
  logic [31:0]               read_data;

  // Decode the word address
  assign id_select = access_addr == ADDR_ID;
  assign config_select = access_addr == ADDR_CONFIG;
  assign fault_select = access_addr == ADDR_FAULT;
  assign irq_enable_select = access_addr == ADDR_IRQ_EN;

  for (genvar index = 0; index < NUM_RATES; index++) begin : g_rate_select
    assign rate_select[index] = access_addr == ADDR_RATE + 12'(4 * index);
  end

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_count_select
    assign tx_count_select[port] = access_addr == ADDR_TX_COUNT + 12'(4 * port);
    assign rx_count_select[port] = access_addr == ADDR_RX_COUNT + 12'(4 * port);
  end

  assign register_write = access_valid & access_write;

  // Flag unmapped addresses
  assign access_error = ~(id_select | config_select | fault_select | irq_enable_select | (|rate_select) | (|tx_count_select) | (|rx_count_select));

  // Collect fault pulses
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_fault_set
    assign fault_set[4 * port] = fault_sec[port];
    assign fault_set[4 * port + 1] = fault_ded[port];
    assign fault_set[4 * port + 2] = fault_link[port];
    assign fault_set[4 * port + 3] = fault_pkt[port];
    assign fault_set[4 * NUM_PORTS + port] = fault_credit[port];
  end

  // Update FAULT
  // A pulse in the cycle of a write of 1 wins, so the fault is never lost.
  assign fault_clear = (register_write & fault_select) ? access_wdata[FAULT_W-1:0] : '0;
  assign fault_enable = (register_write & fault_select) | (|fault_set);

  always_ff @(posedge clk) begin
    if (!reset_n | fault_enable) begin
      fault_q <= reset_n ? ((fault_q & ~fault_clear) | fault_set) : '0;
    end
  end

  // Update IRQ_EN
  always_ff @(posedge clk) begin
    if (!reset_n | (register_write & irq_enable_select)) begin
      irq_enable_q <= reset_n ? access_wdata[FAULT_W-1:0] : '0;
    end
  end

  // Register the interrupt level
  always_ff @(posedge clk) begin
    irq_level_q <= reset_n & (|(fault_q & irq_enable_q));
  end

  assign irq_level = irq_level_q;

  // Update RATE
  for (genvar index = 0; index < NUM_RATES; index++) begin : g_rate
    localparam logic [RATE_W-1:0] RATE_RESET = (index % NUM_CLASSES == 0) ? RATE_W'(96) : (index % NUM_CLASSES == 3) ? RATE_W'(32) : RATE_W'(64);

    always_ff @(posedge clk) begin
      if (!reset_n | (register_write & rate_select[index])) begin
        rate_q[index] <= reset_n ? access_wdata[RATE_W-1:0] : RATE_RESET;
      end
    end

    assign rate[index * RATE_W +: RATE_W] = rate_q[index];
  end

  // Update flit counts
  // A write in the cycle of a count pulse takes the written value.
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_count
    logic tx_count_write;
    logic rx_count_write;

    assign tx_count_write = register_write & tx_count_select[port];
    assign rx_count_write = register_write & rx_count_select[port];

    always_ff @(posedge clk) begin
      if (!reset_n | tx_count_write | tx_grant[port]) begin
        tx_count_q[port] <= !reset_n ? '0 : tx_count_write ? access_wdata : tx_count_q[port] + 32'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n | rx_count_write | rx_accept[port]) begin
        rx_count_q[port] <= !reset_n ? '0 : rx_count_write ? access_wdata : rx_count_q[port] + 32'd1;
      end
    end
  end

  // Assemble CONFIG
  assign config_value = {20'd0, 4'(NUM_VC), 4'd0, node_id_q};

  // Select read data
  always_comb begin
    read_data = ({32{id_select}} & ID_VALUE) | ({32{config_select}} & config_value) | ({32{fault_select}} & 32'(fault_q)) | ({32{irq_enable_select}} & 32'(irq_enable_q));

    for (int index = 0; index < NUM_RATES; index++) begin
      read_data = read_data | ({32{rate_select[index]}} & 32'(rate_q[index]));
    end

    for (int port = 0; port < NUM_PORTS; port++) begin
      read_data = read_data | ({32{tx_count_select[port]}} & tx_count_q[port]) | ({32{rx_count_select[port]}} & rx_count_q[port]);
    end
  end

  assign access_rdata = read_data;

endmodule
