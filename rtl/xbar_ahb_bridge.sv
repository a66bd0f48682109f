// AHB-Lite register bridge
module xbar_ahb_bridge (
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        clk,
  input  logic        reset_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_error,
  input  logic        irq_level
);

  typedef enum logic [2:0] {
    HOST_IDLE,
    HOST_REQUEST,
    HOST_WAIT,
    HOST_ERROR,
    HOST_LAST
  } host_state_t;

  // hclk side
  host_state_t host_state_q;
  host_state_t host_state_next;
  logic        hreadyout_q;
  logic        hreadyout_next;
  logic        hresp_q;
  logic        hresp_next;
  logic [31:0] hrdata_q;
  logic [31:0] hrdata_next;
  logic        hrdata_enable;
  logic        ahb_irq_q;
  logic        transfer_take;
  logic        transfer_fault;
  logic [11:0] transfer_addr_q;
  logic        transfer_write_q;
  logic [2:0]  transfer_size_q;
  logic        request_flip;
  logic        request_phase_q;
  logic [11:0] request_addr_q;
  logic        request_write_q;
  logic [31:0] request_wdata_q;
  logic        acknowledge_phase_sync;
  logic        request_settled;
  logic        core_reset_sync;
  logic        irq_level_sync;

  // clk side
  logic        request_phase_sync;
  logic        request_pending;
  logic        acknowledge_phase_q;
  logic [2:0]  response_delay_q;
  logic [31:0] response_rdata_q;
  logic        response_error_q;
  logic [1:0]  core_reset_hold_q;
  logic        core_reset_q;

  // Synchronise into hclk
  xbar_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge_phase_q),
    .q   (acknowledge_phase_sync)
  );

  xbar_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk (hclk),
    .d   (core_reset_q),
    .q   (core_reset_sync)
  );

  xbar_sync #(.WIDTH(1)) u_irq_sync (
    .clk (hclk),
    .d   (irq_level),
    .q   (irq_level_sync)
  );

  // Detect a transfer
  assign transfer_take = ahb_hsel & ahb_hready & ahb_htrans[1];

  // Capture the address phase
  always_ff @(posedge hclk) begin
    if (transfer_take) begin
      transfer_addr_q <= ahb_haddr;
      transfer_write_q <= ahb_hwrite;
      transfer_size_q <= ahb_hsize;
    end
  end

  assign transfer_fault = (transfer_size_q != 3'b010) | (transfer_addr_q[1:0] != 2'b00) | core_reset_sync;

  // Compare request and acknowledge
  // After an AHB reset the acknowledge of a request sent before the reset can
  // still be on its way, so a new request waits until the phases agree.
  assign request_settled = acknowledge_phase_sync == request_phase_q;

  // Step the data phase
  always_comb begin
    host_state_next = host_state_q;
    hreadyout_next = hreadyout_q;
    hresp_next = hresp_q;
    hrdata_next = '0;
    request_flip = 1'b0;

    case (host_state_q)
      HOST_REQUEST: begin
        if (transfer_fault) begin
          host_state_next = HOST_ERROR;
          hresp_next = 1'b1;
        end else if (request_settled) begin
          host_state_next = HOST_WAIT;
          request_flip = 1'b1;
        end
      end

      HOST_WAIT: begin
        if (request_settled) begin
          if (response_error_q) begin
            host_state_next = HOST_ERROR;
            hresp_next = 1'b1;
          end else begin
            host_state_next = HOST_LAST;
            hreadyout_next = 1'b1;
            hrdata_next = transfer_write_q ? '0 : response_rdata_q;
          end
        end
      end

      HOST_ERROR: begin
        host_state_next = HOST_LAST;
        hreadyout_next = 1'b1;
      end

      default: begin
        host_state_next = HOST_IDLE;
        hreadyout_next = 1'b1;
        hresp_next = 1'b0;
        if (transfer_take) begin
          host_state_next = HOST_REQUEST;
          hreadyout_next = 1'b0;
        end
      end
    endcase
  end

  // Register the bus outputs
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      host_state_q <= HOST_IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else begin
      host_state_q <= host_state_next;
      hreadyout_q <= hreadyout_next;
      hresp_q <= hresp_next;
    end
  end

  // Show read data for one cycle
  assign hrdata_enable = !ahb_hresetn | (host_state_q == HOST_WAIT) | (host_state_q == HOST_LAST);

  always_ff @(posedge hclk) begin
    if (hrdata_enable) begin
      hrdata_q <= ahb_hresetn ? hrdata_next : '0;
    end
  end

  // Send the request
  // The request phase and its held registers have no reset. An AHB reset
  // alone must leave a crossed request in place, because a reset phase would
  // look like a new request to the clk side, or hide one that was sent.
  always_ff @(posedge hclk) begin
    if (ahb_hresetn & request_flip) begin
      request_phase_q <= ~request_phase_q;
      request_addr_q <= transfer_addr_q;
      request_write_q <= transfer_write_q;
      request_wdata_q <= ahb_hwdata;
    end
  end

  // Register the interrupt
  always_ff @(posedge hclk) begin
    ahb_irq_q <= ahb_hresetn & irq_level_sync;
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;
  assign ahb_irq = ahb_irq_q;

  // Synchronise into clk
  xbar_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request_phase_q),
    .q   (request_phase_sync)
  );

  // Start one access per request
  // Address, direction and write data are read straight from the hclk
  // registers. They are qualified by the synchronised request phase and do
  // not change until the acknowledge has returned.
  assign request_pending = request_phase_sync != acknowledge_phase_q;
  assign access_valid = reset_n & request_pending & (response_delay_q == 3'b000);
  assign access_write = request_write_q;
  assign access_addr = request_addr_q;
  assign access_wdata = request_wdata_q;

  // Delay the acknowledge
  // The acknowledge changes two cycles after irq_level shows the result of
  // the access. That lead covers the 1 ns bound on crossing paths and a
  // metastable window, so the interrupt synchroniser is always ahead and a
  // write that clears FAULT ends with ahb_irq already low.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_delay_q <= 3'b000;
    end else begin
      response_delay_q <= {response_delay_q[1:0], access_valid};
    end
  end

  // Return the acknowledge
  // During a core reset the acknowledge copies the synchronised request
  // without an access and returns ERROR, so the phases agree after release.
  // Only this side ever copies a phase, so random power-up values settle
  // while both resets are asserted and cannot oscillate. The response
  // registers change only while a request is pending, so they are stable
  // whenever hclk samples them.
  always_ff @(posedge clk) begin
    if (!reset_n | response_delay_q[2]) begin
      acknowledge_phase_q <= request_phase_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n & request_pending) begin
      response_rdata_q <= '0;
      response_error_q <= 1'b1;
    end else if (access_valid) begin
      response_rdata_q <= access_rdata;
      response_error_q <= access_error;
    end
  end

  // Flag the core reset
  // Keep the flag for two cycles after reset_n rises. A transfer that sees it
  // through the synchroniser ends with ERROR without crossing.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_reset_hold_q <= 2'b11;
      core_reset_q <= 1'b1;
    end else begin
      core_reset_hold_q <= {core_reset_hold_q[0], 1'b0};
      core_reset_q <= |core_reset_hold_q;
    end
  end

  // Check that a request waits for its acknowledge
  // Icarus and the Yosys front end reject implication in concurrent
  // assertions, so this check is an immediate one. It starts once the core
  // reset flag has fallen, so power-up values before the first reset (all
  // ones, or most random starts) are not judged; a random start that powers
  // up with the flag low and a stale delay can still trip it.
  always @(posedge clk) begin
    if (reset_n & !core_reset_q & (response_delay_q != 3'b000)) begin
      assert (request_pending);
    end
  end

endmodule
