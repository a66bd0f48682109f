// Sestriere-XBAR testbench
`timescale 1ns/1ps

module xbar_tb;

  localparam int NUM_PORTS = 6;
  localparam int NUM_VC = 3;
  localparam int DEPTH = 128 / NUM_VC;
  localparam int NUM_CLASSES = 4;
  localparam int IDLE_LATENCY = 6;
  localparam int LATENCY_LIMIT = 9;
  localparam int ROUND = 256;
  localparam int GRANT_TO_PINS = 2;
  localparam real HCLK_PERIOD = 3.7495;
  localparam real HCLK_START = 1.3131;
  localparam real WATCHDOG_NS = 150000.0;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_FAULT = 12'h008;
  localparam logic [11:0] REG_IRQ_EN = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h5842_0101;
  localparam logic [31:0] FAULT_MASK = 32'h3FFF_FFFF;

  localparam int SINK_PROMPT = 0;
  localparam int SINK_HOLD = 1;
  localparam int SINK_SLOW = 2;

  typedef struct packed {
    logic [127:0] flit;
    logic [2:0] tag;
    logic [2:0] out;
    logic deliver;
    logic nocredit;
    logic head;
    logic tail;
    logic timed;
    logic exact;
  } entry_t;

  typedef struct packed {
    logic [127:0] flit;
    logic [2:0] out;
    logic head;
    logic tail;
    logic timed;
    logic exact;
    logic [31:0] rx_cycle;
  } expect_t;

  typedef struct packed {
    logic [31:0] cycle;
    logic [31:0] rx_cycle;
    logic [3:0] source;
    logic [2:0] vc;
    logic head;
    logic tail;
  } txrec_t;

  // In Verilator 5.046 a push_back, pop_front or delete on an element of an array of queues acts on a copy
  // when the call sits in a function, so those arrays hold handles of this class instead.
  class fifo #(type T = int);
    T items [$];

    function void push_back(T item);
      items.push_back(item);
    endfunction

    function void push_front(T item);
      items.push_front(item);
    endfunction

    function T pop_front();
      return items.pop_front();
    endfunction

    function T pop_back();
      return items.pop_back();
    endfunction

    function T at(int k);
      return items[k];
    endfunction

    function void set(int k, T item);
      items[k] = item;
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // Clocks
  real clk_period = 1.06666;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.06666;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(HCLK_START);
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  // Pins
  logic rst_n = 1'b0;
  logic rx_valid [NUM_PORTS] = '{default: 1'b0};
  logic [2:0] rx_vc [NUM_PORTS] = '{default: 3'd0};
  logic [127:0] rx_flit [NUM_PORTS] = '{default: 128'h0};
  wire [NUM_VC-1:0] rx_credit [NUM_PORTS];
  wire tx_valid [NUM_PORTS];
  wire [2:0] tx_vc [NUM_PORTS];
  wire [127:0] tx_flit [NUM_PORTS];
  logic [NUM_VC-1:0] tx_credit [NUM_PORTS] = '{default: '0};
  logic [15:0] time_base = 16'h0000;
  logic [3:0] node_id = 4'd0;

  logic ahb_hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'h000;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd0;
  logic [31:0] ahb_hwdata = 32'h0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire ahb_irq;
  wire [7:0] scan_out;

  // A single slave on the bus, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  xbar dut (
    .clk(clk),
    .rst_n(rst_n),
    .p0_rx_valid(rx_valid[0]),
    .p0_rx_vc(rx_vc[0]),
    .p0_rx_flit(rx_flit[0]),
    .p0_rx_credit(rx_credit[0]),
    .p0_tx_valid(tx_valid[0]),
    .p0_tx_vc(tx_vc[0]),
    .p0_tx_flit(tx_flit[0]),
    .p0_tx_credit(tx_credit[0]),
    .p1_rx_valid(rx_valid[1]),
    .p1_rx_vc(rx_vc[1]),
    .p1_rx_flit(rx_flit[1]),
    .p1_rx_credit(rx_credit[1]),
    .p1_tx_valid(tx_valid[1]),
    .p1_tx_vc(tx_vc[1]),
    .p1_tx_flit(tx_flit[1]),
    .p1_tx_credit(tx_credit[1]),
    .p2_rx_valid(rx_valid[2]),
    .p2_rx_vc(rx_vc[2]),
    .p2_rx_flit(rx_flit[2]),
    .p2_rx_credit(rx_credit[2]),
    .p2_tx_valid(tx_valid[2]),
    .p2_tx_vc(tx_vc[2]),
    .p2_tx_flit(tx_flit[2]),
    .p2_tx_credit(tx_credit[2]),
    .p3_rx_valid(rx_valid[3]),
    .p3_rx_vc(rx_vc[3]),
    .p3_rx_flit(rx_flit[3]),
    .p3_rx_credit(rx_credit[3]),
    .p3_tx_valid(tx_valid[3]),
    .p3_tx_vc(tx_vc[3]),
    .p3_tx_flit(tx_flit[3]),
    .p3_tx_credit(tx_credit[3]),
    .p4_rx_valid(rx_valid[4]),
    .p4_rx_vc(rx_vc[4]),
    .p4_rx_flit(rx_flit[4]),
    .p4_rx_credit(rx_credit[4]),
    .p4_tx_valid(tx_valid[4]),
    .p4_tx_vc(tx_vc[4]),
    .p4_tx_flit(tx_flit[4]),
    .p4_tx_credit(tx_credit[4]),
    .p5_rx_valid(rx_valid[5]),
    .p5_rx_vc(rx_vc[5]),
    .p5_rx_flit(rx_flit[5]),
    .p5_rx_credit(rx_credit[5]),
    .p5_tx_valid(tx_valid[5]),
    .p5_tx_vc(tx_vc[5]),
    .p5_tx_flit(tx_flit[5]),
    .p5_tx_credit(tx_credit[5]),
    .time_base(time_base),
    .node_id(node_id),
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "";
  int unsigned cycle = 0;
  int error_count = 0;
  logic [31:0] rng_state = 32'h2545_F491;
  logic [31:0] serial = 32'h0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // Macro clock edges
  // The macro model counts the edges at its own clock pins. Each instance is placed by its path, because the
  // mutant and gate-level netlists keep only the instance names of macros.
  localparam string PIN_NAME [2] = '{"wclk", "rclk"};
  localparam string HALF_NAME [2] = '{"low", "high"};
  int macro_index [NUM_PORTS][2];
  int unsigned edge_base [NUM_PORTS][2][2];

  function automatic int find_text(string path, string text);
    for (int k = 0; k + text.len() <= path.len(); k++)
      if (path.substr(k, k + text.len() - 1) == text)
        return k;
    return -1;
  endfunction

  // Read the input port of a macro from g_port[N] in its path
  function automatic int path_port(string path);
    int at;
    byte digit;
    at = find_text(path, "g_port[");
    if (at < 0 || at + 8 >= path.len())
      return -1;
    digit = path.getc(at + 7);
    if (digit < "0" || digit > "5" || path.getc(at + 8) != "]")
      return -1;
    return int'(digit - "0");
  endfunction

  function automatic int unsigned edge_count(int p, int h, int pin);
    int k;
    k = macro_index[p][h];
    if (pin == 0)
      return fakeregfile_128x64_edges::write_edges[k] - edge_base[p][h][0];
    return fakeregfile_128x64_edges::read_edges[k] - edge_base[p][h][1];
  endfunction

  // Place every macro and open the window
  function automatic void start_edge_count();
    int found [NUM_PORTS][2];
    /*verilator unroll_disable*/
    for (int p = 0; p < NUM_PORTS; p++)
      for (int h = 0; h < 2; h++)
        found[p][h] = 0;
    if (fakeregfile_128x64_edges::path.size() != 2 * NUM_PORTS)
      fail($sformatf("%0d macro instances counting clock edges, expected %0d", fakeregfile_128x64_edges::path.size(),
                     2 * NUM_PORTS));
    /*verilator unroll_disable*/
    for (int k = 0; k < fakeregfile_128x64_edges::path.size(); k++) begin
      string path;
      int port;
      int half;
      path = fakeregfile_128x64_edges::path[k];
      port = path_port(path);
      half = find_text(path, "u_sram_low") >= 0 ? 0 : find_text(path, "u_sram_high") >= 0 ? 1 : -1;
      if (port < 0 || half < 0) begin
        fail($sformatf("no input port and half found in the macro path %s", path));
        continue;
      end
      found[port][half]++;
      macro_index[port][half] = k;
      edge_base[port][half][0] = fakeregfile_128x64_edges::write_edges[k];
      edge_base[port][half][1] = fakeregfile_128x64_edges::read_edges[k];
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < NUM_PORTS; p++)
      for (int h = 0; h < 2; h++)
        if (found[p][h] != 1)
          fail($sformatf("%0d %s macros of input %0d found, expected 1", found[p][h], HALF_NAME[h], p));
    $display("  Counting clock edges at the wclk and rclk pins of %0d macros from cycle %0d",
             fakeregfile_128x64_edges::path.size(), cycle);
  endfunction

  function automatic void report_edge_count();
    string line;
    line = "    SRAM wclk/rclk edges, low and high macro of inputs 0 to 5:";
    /*verilator unroll_disable*/
    for (int p = 0; p < NUM_PORTS; p++)
      line = {line, $sformatf(" %0d/%0d %0d/%0d", edge_count(p, 0, 0), edge_count(p, 0, 1), edge_count(p, 1, 0),
                              edge_count(p, 1, 1))};
    $display("%s", line);
  endfunction

  // Fail on any edge at an input other than the active one, and on a silent active input
  function automatic void check_edge_count(string what, int active);
    /*verilator unroll_disable*/
    for (int p = 0; p < NUM_PORTS; p++)
      for (int h = 0; h < 2; h++)
        for (int pin = 0; pin < 2; pin++) begin
          if (p != active && edge_count(p, h, pin) != 0)
            fail($sformatf("%s: %0d %s edges at the %s macro of input %0d, which must not be clocked", what,
                           edge_count(p, h, pin), PIN_NAME[pin], HALF_NAME[h], p));
          if (p == active && edge_count(p, h, pin) == 0)
            fail($sformatf("%s: no %s edge at the %s macro of active input %0d", what, PIN_NAME[pin], HALF_NAME[h], p));
        end
  endfunction

  // Class of each VC
  function automatic int vc_class(int vc);
    if (vc < 2)
      return vc;
    if (NUM_VC == 3)
      return 2;
    if (NUM_VC == 4)
      return vc;
    if (NUM_VC == 5)
      return (vc == 2) ? 2 : 3;
    return (vc < 4) ? 2 : 3;
  endfunction

  // First VC of a class. At NUM_VC = 3 class 3 has none and shares VC 2 with class 2.
  function automatic int class_vc(int c);
    for (int v = 0; v < NUM_VC; v++)
      if (vc_class(v) == c)
        return v;
    return NUM_VC - 1;
  endfunction

  // Class whose rate and order a class's traffic takes
  function automatic int order_class(int c);
    return vc_class(class_vc(c));
  endfunction

  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  // SEC-DED check bits
  logic [119:0] check_mask [7];

  function automatic void build_check_masks();
    int index;
    for (int k = 0; k < 7; k++)
      check_mask[k] = '0;
    index = 0;
    for (int position = 1; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int k = 0; k < 7; k++)
          if (((position >> k) & 1) == 1)
            check_mask[k][index] = 1'b1;
        index++;
      end
    end
  endfunction

  function automatic logic [7:0] check_bits(logic [119:0] data);
    logic [7:0] check;
    for (int k = 0; k < 7; k++)
      check[k] = ^(data & check_mask[k]);
    check[7] = (^data) ^ (^check[6:0]);
    return check;
  endfunction

  // Flit construction
  entry_t packet [$];

  function automatic logic [47:0] make_route(int out);
    logic [63:0] bits;
    logic [47:0] route;
    bits = {rand32(), rand32()};
    route = bits[47:0];
    route[3 * int'(node_id) +: 3] = 3'(out);
    return route;
  endfunction

  function automatic logic [127:0] make_flit(bit head, bit tail, logic [15:0] stamp, logic [47:0] route);
    logic [119:0] data;
    logic [31:0] upper;
    logic [31:0] middle;
    logic [31:0] lower;
    serial = serial + 1;
    upper = rand32();
    middle = rand32();
    lower = rand32();
    data = {upper[23:0], middle, lower, serial};
    data[119] = head;
    data[118] = tail;
    if (head) begin
      data[117:102] = stamp;
      data[101:54] = route;
    end
    return {check_bits(data), data};
  endfunction

  // Build one packet into the scratch queue, expected to reach output out
  function automatic void build_packet(int vc, int out, int length, logic [15:0] stamp, bit timed, bit exact);
    logic [47:0] route;
    entry_t entry;
    route = make_route(out);
    for (int k = 0; k < length; k++) begin
      entry.flit = make_flit(k == 0, k == length - 1, stamp, route);
      entry.tag = 3'(vc);
      entry.out = 3'(out);
      entry.deliver = 1'b1;
      entry.nocredit = 1'b0;
      entry.head = (k == 0);
      entry.tail = (k == length - 1);
      entry.timed = timed && (k == 0);
      entry.exact = exact && (k == 0);
      packet.push_back(entry);
    end
  endfunction

  // Flip one or two bits of scratch entry k, leaving its check bits as built
  function automatic void flip_bits(int k, int bit_a, int bit_b);
    packet[k].flit[bit_a] = ~packet[k].flit[bit_a];
    if (bit_b >= 0)
      packet[k].flit[bit_b] = ~packet[k].flit[bit_b];
  endfunction

  function automatic void drop_packet_entries();
    foreach (packet[k])
      packet[k].deliver = 1'b0;
  endfunction

  // Sources, one link model per input port
  fifo #(entry_t) source_queue [NUM_PORTS][NUM_VC];
  int source_credit [NUM_PORTS][NUM_VC];
  int source_last_vc [NUM_PORTS];
  bit source_hold [NUM_PORTS];
  bit source_half_rate [NUM_PORTS];
  bit probe_in_reset [NUM_PORTS];
  logic [127:0] probe_flit [NUM_PORTS];
  bit first_cycle_sent [NUM_PORTS];
  real last_rx_ns [NUM_PORTS];

  function automatic void push_packet(int port, int vc);
    foreach (packet[k])
      source_queue[port][vc].push_back(packet[k]);
    packet.delete();
  endfunction

  function automatic logic [15:0] stamp_ahead(int delta);
    return time_base + 16'(delta);
  endfunction

  function automatic void queue_packet(int port, int vc, int out, int length, logic [15:0] stamp);
    build_packet(vc, out, length, stamp, 1'b1, 1'b0);
    push_packet(port, vc);
  endfunction

  // Streams keep a source queue topped up
  bit stream_on [NUM_PORTS][NUM_VC];
  int stream_out [NUM_PORTS][NUM_VC];
  int stream_length [NUM_PORTS][NUM_VC];
  bit stream_fixed_stamp [NUM_PORTS][NUM_VC];
  logic [15:0] stream_stamp [NUM_PORTS][NUM_VC];
  int stream_singles_left [NUM_PORTS][NUM_VC];
  bit stream_exact_next [NUM_PORTS][NUM_VC];

  function automatic void stream_packet(int port, int vc);
    int length;
    logic [15:0] stamp;
    if (stream_length[port][vc] > 0)
      length = stream_length[port][vc];
    else if (stream_length[port][vc] < 0)
      length = rand_range(1, -stream_length[port][vc]);
    else if (stream_singles_left[port][vc] > 0) begin
      length = 1;
      stream_singles_left[port][vc]--;
    end else if (rand32()[0]) begin
      length = 1;
      stream_singles_left[port][vc] = rand_range(3, 15);
    end else
      length = rand_range(8, 40);
    stamp = stream_fixed_stamp[port][vc] ? stream_stamp[port][vc] : stamp_ahead(rand_range(200, 2000));
    build_packet(vc, stream_out[port][vc], length, stamp, 1'b1, stream_exact_next[port][vc]);
    stream_exact_next[port][vc] = 1'b0;
    push_packet(port, vc);
  endfunction

  always @(negedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++)
      for (int v = 0; v < NUM_VC; v++)
        if (stream_on[p][v] && source_queue[p][v].size() < 48)
          stream_packet(p, v);
  end

  // Sinks, one link model per output port
  fifo #(expect_t) expect_queue [NUM_PORTS][NUM_VC];
  int owner [NUM_PORTS][NUM_VC];
  int down_credit [NUM_PORTS][NUM_VC];
  fifo #(int unsigned) owed [NUM_PORTS][NUM_VC];
  int sink_mode [NUM_PORTS][NUM_VC];
  int sink_slow_min = 30;
  int sink_slow_max = 150;
  bit extra_credit [NUM_PORTS][NUM_VC];
  bit credit_probe [NUM_PORTS][NUM_VC];
  fifo #(txrec_t) tx_log [NUM_PORTS];

  // Flits on the tx pins, kept while a directed case runs
  typedef struct packed {
    logic [127:0] flit;
    logic [31:0] cycle;
    logic [2:0] out;
    logic [2:0] vc;
  } pin_t;

  pin_t pin_log [$];
  bit pin_logging = 1'b0;

  // Figures and counts
  int max_latency = 0;
  int timed_heads = 0;
  int exact_heads = 0;
  int unsigned window_start = 32'hFFFF_FFFF;
  int unsigned window_end = 32'hFFFF_FFFF;
  int window_count [NUM_PORTS];
  int unsigned bench_tx_count [NUM_PORTS];
  int unsigned bench_rx_written [NUM_PORTS];
  int unsigned first_tx_cycle [NUM_PORTS];

  // Core reset state, as the dut samples it
  int reset_left = 24;
  bit rst_next = 1'b0;
  bit rst_next_before = 1'b0;
  int in_reset_count = 0;
  bit first_after_reset = 1'b0;
  bit quiet = 1'b0;
  // Outputs are judged only once the first core reset has acted: registers
  // hold their power-up values until rst_q and then the registers take it
  bit reset_acted = 1'b0;
  int unsigned release_cycle = 0;
  int unsigned reset_start_cycle = 0;
  real release_ns = 0.0;
  real last_reset_edge_ns = 0.0;
  int core_resets = 0;
  int core_releases = 0;

  function automatic void clear_network();
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int v = 0; v < NUM_VC; v++) begin
        source_queue[p][v].clear();
        expect_queue[p][v].clear();
        owed[p][v].clear();
        owner[p][v] = -1;
        down_credit[p][v] = DEPTH;
        source_credit[p][v] = DEPTH;
      end
      bench_tx_count[p] = 0;
      bench_rx_written[p] = 0;
    end
  endfunction

  function automatic void sample_core_reset();
    first_after_reset = 1'b0;
    if (rst_n === 1'b0) begin
      in_reset_count++;
      last_reset_edge_ns = $realtime;
      if (in_reset_count == 1) begin
        reset_start_cycle = cycle;
        $display("TRACE RST %0d 0", cycle);
      end
      if (in_reset_count == 2)
        clear_network();
      if (in_reset_count == 3)
        reset_acted = 1'b1;
    end else begin
      if (in_reset_count > 0) begin
        first_after_reset = 1'b1;
        release_cycle = cycle;
        release_ns = $realtime;
        core_resets++;
        $display("TRACE RST %0d 1", cycle);
      end
      in_reset_count = 0;
    end
    quiet = (in_reset_count >= 2) || first_after_reset;
  endfunction

  function automatic void sample_rx();
    if (!reset_acted)
      return;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (rx_valid[p]) begin
        $display("TRACE RX %0d %0d %0d %032h", cycle, p, rx_vc[p], rx_flit[p]);
        last_rx_ns[p] = $realtime;
      end
      if (rx_credit[p] != '0) begin
        $display("TRACE RXC %0d %0d %0h", cycle, p, rx_credit[p]);
        if (quiet)
          fail($sformatf("input %0d returned credit %0h while the spec holds credits low", p, rx_credit[p]));
        else if (in_reset_count == 0) begin
          for (int v = 0; v < NUM_VC; v++) begin
            if (rx_credit[p][v]) begin
              source_credit[p][v]++;
              if (source_credit[p][v] > DEPTH)
                fail($sformatf("input %0d VC %0d returned more credits than it took", p, v));
            end
          end
        end
      end
    end
  endfunction

  function automatic void match_flit(int o, int v, logic [127:0] flit);
    int source;
    expect_t entry;
    txrec_t record;
    source = owner[o][v];
    if (source < 0) begin
      for (int i = 0; i < NUM_PORTS; i++)
        if (expect_queue[i][v].size() > 0 && expect_queue[i][v].at(0).flit == flit)
          source = i;
      if (source < 0) begin
        for (int i = 0; i < NUM_PORTS; i++)
          for (int k = 0; k < expect_queue[i][v].size(); k++)
            if (expect_queue[i][v].at(k).flit == flit)
              fail($sformatf("output %0d VC %0d sent flit %0d of input %0d ahead of its turn: %032h", o, v, k, i, flit));
        fail($sformatf("output %0d VC %0d sent an unexpected flit %032h", o, v, flit));
        return;
      end
      if (!expect_queue[source][v].at(0).head) begin
        fail($sformatf("output %0d VC %0d sent a body flit of input %0d on a free VC", o, v, source));
        return;
      end
    end else begin
      if (expect_queue[source][v].size() == 0 || expect_queue[source][v].at(0).flit != flit) begin
        fail($sformatf("output %0d VC %0d, owned by input %0d, sent %032h out of order or interleaved", o, v, source, flit));
        return;
      end
      if (expect_queue[source][v].at(0).head) begin
        fail($sformatf("output %0d VC %0d took a new head of input %0d before the tail", o, v, source));
        return;
      end
    end
    entry = expect_queue[source][v].pop_front();
    if (int'(entry.out) != o)
      fail($sformatf("flit %032h of input %0d VC %0d left on output %0d, expected %0d", flit, source, v, o, entry.out));
    owner[o][v] = entry.tail ? -1 : source;
    if (entry.head && entry.timed) begin
      int latency;
      latency = int'(cycle - entry.rx_cycle);
      timed_heads++;
      if (latency > max_latency)
        max_latency = latency;
      if (entry.exact) begin
        exact_heads++;
        if (latency != IDLE_LATENCY)
          fail($sformatf("head into an idle switch took %0d cycles from input %0d to output %0d, spec %0d", latency, source, o, IDLE_LATENCY));
      end
    end
    record.cycle = cycle;
    record.rx_cycle = entry.rx_cycle;
    record.source = 4'(source);
    record.vc = 3'(v);
    record.head = entry.head;
    record.tail = entry.tail;
    tx_log[o].push_back(record);
  endfunction

  function automatic void receive_flit(int o, int v, logic [127:0] flit);
    if (v >= NUM_VC) begin
      fail($sformatf("output %0d sent VC tag %0d", o, v));
      return;
    end
    if (down_credit[o][v] <= 0)
      fail($sformatf("output %0d VC %0d sent a flit without credit", o, v));
    else
      down_credit[o][v]--;
    if (sink_mode[o][v] == SINK_HOLD)
      owed[o][v].push_back(32'hFFFF_FFFF);
    else if (sink_mode[o][v] == SINK_SLOW)
      owed[o][v].push_back(cycle + 32'(rand_range(sink_slow_min, sink_slow_max)));
    else
      owed[o][v].push_back(cycle + 1);
    bench_tx_count[o]++;
    if (first_tx_cycle[o] == 32'hFFFF_FFFF)
      first_tx_cycle[o] = cycle;
    if (cycle >= window_start && cycle < window_end)
      window_count[o]++;
    match_flit(o, v, flit);
  endfunction

  function automatic void sample_tx();
    if (!reset_acted)
      return;
    for (int o = 0; o < NUM_PORTS; o++) begin
      if (tx_credit[o] != '0)
        $display("TRACE TXC %0d %0d %0h", cycle, o, tx_credit[o]);
      if (tx_valid[o]) begin
        $display("TRACE TX %0d %0d %0d %032h", cycle, o, tx_vc[o], tx_flit[o]);
        if (pin_logging)
          pin_log.push_back('{flit: tx_flit[o], cycle: cycle, out: 3'(o), vc: tx_vc[o]});
        if (quiet)
          fail($sformatf("output %0d sent a flit while the spec holds tx_valid low around reset", o));
        else if (in_reset_count <= 1)
          receive_flit(o, int'(tx_vc[o]), tx_flit[o]);
      end
    end
  endfunction

  function automatic void drive_reset();
    rst_next_before = rst_next;
    if (reset_left > 0) begin
      rst_n <= 1'b0;
      reset_left--;
      rst_next = 1'b0;
    end else begin
      rst_n <= 1'b1;
      rst_next = 1'b1;
      if (!rst_next_before)
        core_releases++;
    end
  endfunction

  function automatic bit source_ready(int p, entry_t entry);
    if (entry.tag >= 3'(NUM_VC))
      return !entry.nocredit;
    if (entry.nocredit)
      return source_credit[p][int'(entry.tag)] == 0;
    return source_credit[p][int'(entry.tag)] > 0;
  endfunction

  function automatic void drive_sources();
    for (int p = 0; p < NUM_PORTS; p++) begin
      int chosen;
      entry_t entry;
      chosen = -1;
      if (!rst_next) begin
        for (int v = 0; v < NUM_VC; v++)
          source_credit[p][v] = DEPTH;
      end else if (!source_hold[p] && !(source_half_rate[p] && cycle[0])) begin
        for (int k = 1; k <= NUM_VC; k++) begin
          int v;
          v = (source_last_vc[p] + k) % NUM_VC;
          if (chosen < 0 && source_queue[p][v].size() > 0 && source_ready(p, source_queue[p][v].at(0)))
            chosen = v;
        end
      end
      if (!rst_next && reset_left == 0 && probe_in_reset[p]) begin
        probe_in_reset[p] = 1'b0;
        rx_valid[p] <= 1'b1;
        rx_vc[p] <= 3'd0;
        rx_flit[p] <= probe_flit[p];
      end else if (chosen < 0)
        rx_valid[p] <= 1'b0;
      else begin
        source_last_vc[p] = chosen;
        entry = source_queue[p][chosen].pop_front();
        rx_valid[p] <= 1'b1;
        rx_vc[p] <= entry.tag;
        rx_flit[p] <= entry.flit;
        if (!rst_next_before)
          first_cycle_sent[p] = 1'b1;
        if (entry.tag < 3'(NUM_VC) && !entry.nocredit) begin
          source_credit[p][int'(entry.tag)]--;
          bench_rx_written[p]++;
        end
        if (entry.deliver) begin
          expect_t expected;
          expected.flit = entry.flit;
          expected.out = entry.out;
          expected.head = entry.head;
          expected.tail = entry.tail;
          expected.timed = entry.timed;
          expected.exact = entry.exact;
          expected.rx_cycle = cycle + 1;
          expect_queue[p][int'(entry.tag)].push_back(expected);
        end
      end
    end
  endfunction

  function automatic void drive_credits();
    for (int o = 0; o < NUM_PORTS; o++) begin
      logic [NUM_VC-1:0] bits;
      bits = '0;
      for (int v = 0; v < NUM_VC; v++) begin
        if (!rst_next) begin
          owed[o][v].clear();
          down_credit[o][v] = DEPTH;
        end else begin
          if (sink_mode[o][v] != SINK_HOLD && owed[o][v].size() > 0 && owed[o][v].at(0) <= cycle) begin
            void'(owed[o][v].pop_front());
            down_credit[o][v]++;
            bits[v] = 1'b1;
          end
          if (extra_credit[o][v]) begin
            extra_credit[o][v] = 1'b0;
            bits[v] = 1'b1;
          end
          if (!rst_next_before && credit_probe[o][v]) begin
            credit_probe[o][v] = 1'b0;
            bits[v] = 1'b1;
          end
        end
      end
      tx_credit[o] <= bits;
    end
  endfunction

  // Network state for the waiting tasks, evaluated once a cycle
  bit network_idle = 1'b0;
  bit report_request = 1'b0;

  // Link engine: sample at the closing edge, then drive the next cycle
  always @(posedge clk) begin
    sample_core_reset();
    sample_rx();
    sample_tx();
    drive_reset();
    drive_sources();
    drive_credits();
    time_base <= time_base + 16'd1;
    cycle <= cycle + 1;
    network_idle = network_empty();
    if (report_request) begin
      report_network();
      report_request = 1'b0;
    end
  end

  // AHB master, one request at a time from a queue
  localparam int AHB_TRANSFER = 0;
  localparam int AHB_DELAY = 1;
  localparam int AHB_RESET_IDLE = 2;
  localparam int AHB_RESET_WRITE = 3;
  localparam int AHB_AFTER_CORE_RESET = 4;
  localparam int AHB_IN_CORE_RESET = 5;
  localparam int AHB_IDLE_BUSY = 6;

  localparam int CHECK_NONE = 0;
  localparam int CHECK_VALUE = 1;
  localparam int CHECK_ERROR = 2;
  localparam int CHECK_OKAY = 3;

  localparam int STATE_IDLE = 0;
  localparam int STATE_ADDRESS = 1;
  localparam int STATE_DATA = 2;
  localparam int STATE_DELAY = 3;
  localparam int STATE_RESET = 4;
  localparam int STATE_WAIT_RELEASE = 5;
  localparam int STATE_WAIT_RESET = 6;
  localparam int STATE_BUSY = 7;
  localparam int STATE_BUSY_END = 8;
  localparam int STATE_BUSY_DONE = 9;

  typedef struct packed {
    logic [2:0] kind;
    logic write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] wdata;
    logic [1:0] check;
    logic [31:0] expected;
    logic [7:0] delay;
  } ahb_request_t;

  typedef struct packed {
    logic [31:0] data;
    logic error;
    logic completed;
    logic [31:0] addr_cycle;
    logic [31:0] done_cycle;
  } ahb_result_t;

  ahb_request_t ahb_requests [$];
  string ahb_names [$];
  ahb_result_t ahb_results [$];
  int ahb_pushed = 0;
  int ahb_state = STATE_IDLE;
  bit ahb_checks = 1'b0;
  int ahb_reset_count = 0;
  int ahb_transfers = 0;
  logic irq_seen = 1'b0;
  int unsigned last_addr_cycle = 0;
  int unsigned last_done_cycle = 0;
  real last_done_ns = 0.0;
  int unsigned hreset_cycle = 0;

  ahb_request_t ahb_request;
  string request_name;
  ahb_result_t ahb_result;
  int ahb_waits = 0;
  int ahb_count = 0;
  int ahb_seen_resets = 0;
  logic ahb_previous_ready = 1'b1;
  logic ahb_previous_resp = 1'b0;

  function automatic int ahb_push(int kind, bit write, logic [11:0] address, logic [2:0] size, logic [31:0] wdata,
                                  int check, logic [31:0] expected, int delay, string name);
    ahb_request_t item;
    item.kind = 3'(kind);
    item.write = write;
    item.address = address;
    item.size = size;
    item.wdata = wdata;
    item.check = 2'(check);
    item.expected = expected;
    item.delay = 8'(delay);
    ahb_requests.push_back(item);
    ahb_names.push_back(name);
    ahb_pushed++;
    return ahb_pushed - 1;
  endfunction

  function automatic void ahb_clear_results();
    ahb_results.delete();
    ahb_pushed = 0;
  endfunction

  function automatic void reg_write(logic [11:0] address, logic [31:0] data);
    void'(ahb_push(AHB_TRANSFER, 1'b1, address, 3'd2, data, CHECK_OKAY, 32'h0, 0, "write"));
  endfunction

  function automatic void reg_expect(logic [11:0] address, logic [31:0] expected, string name);
    void'(ahb_push(AHB_TRANSFER, 1'b0, address, 3'd2, 32'h0, CHECK_VALUE, expected, 0, name));
  endfunction

  function automatic int reg_read(logic [11:0] address);
    return ahb_push(AHB_TRANSFER, 1'b0, address, 3'd2, 32'h0, CHECK_OKAY, 32'h0, 0, "read");
  endfunction

  function automatic void expect_error(bit write, logic [11:0] address, logic [2:0] size, string name);
    void'(ahb_push(AHB_TRANSFER, write, address, size, 32'hFFFF_FFFF, CHECK_ERROR, 32'h0, 0, name));
  endfunction

  function automatic void ahb_delay(int cycles);
    void'(ahb_push(AHB_DELAY, 1'b0, 12'h0, 3'd0, 32'h0, CHECK_NONE, 32'h0, cycles, "delay"));
  endfunction

  function automatic void ahb_step(int kind, string name);
    void'(ahb_push(kind, 1'b0, 12'h0, 3'd0, 32'h0, CHECK_NONE, 32'h0, 0, name));
  endfunction

  // Wait for the queue to empty, then return on a clk falling edge like every other waiting task
  task automatic ahb_sync();
    while (ahb_requests.size() > 0 || ahb_state != STATE_IDLE)
      @(posedge hclk);
    @(negedge clk);
  endtask

  // Drive an AHB reset for three cycles
  function automatic void ahb_reset_start();
    ahb_hresetn <= 1'b0;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= 32'h0;
    hreset_cycle = cycle;
    ahb_count = 3;
    ahb_state = STATE_RESET;
    $display("TRACE HRST %0d 0", cycle);
  endfunction

  function automatic void ahb_finish();
    ahb_results.push_back(ahb_result);
    ahb_state = STATE_IDLE;
  endfunction

  // Take the next request, driving its first cycle from this edge
  function automatic void ahb_start();
    ahb_request = ahb_requests.pop_front();
    request_name = ahb_names.pop_front();
    ahb_result = '0;
    ahb_waits = 0;
    case (int'(ahb_request.kind))
      AHB_TRANSFER, AHB_RESET_WRITE: begin
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_haddr <= ahb_request.address;
        ahb_hwrite <= ahb_request.write;
        ahb_hsize <= ahb_request.size;
        ahb_state = STATE_ADDRESS;
      end
      AHB_DELAY: begin
        ahb_count = int'(ahb_request.delay);
        ahb_state = STATE_DELAY;
      end
      AHB_RESET_IDLE:
        ahb_reset_start();
      AHB_AFTER_CORE_RESET: begin
        ahb_seen_resets = core_releases;
        ahb_state = STATE_WAIT_RELEASE;
      end
      AHB_IN_CORE_RESET:
        ahb_state = STATE_WAIT_RESET;
      AHB_IDLE_BUSY: begin
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b00;
        ahb_haddr <= REG_IRQ_EN;
        ahb_hwrite <= 1'b1;
        ahb_hsize <= 3'd2;
        ahb_state = STATE_BUSY;
      end
      default:
        fail("unknown AHB request");
    endcase
  endfunction

  function automatic void ahb_complete();
    ahb_result.data = ahb_hrdata;
    ahb_result.error = (ahb_hresp === 1'b1);
    ahb_result.completed = 1'b1;
    ahb_result.done_cycle = cycle;
    if (ahb_result.error && !(ahb_previous_resp === 1'b1 && ahb_previous_ready === 1'b0))
      fail($sformatf("ERROR response to %03h without its first cycle", ahb_request.address));
    if (!ahb_result.error && ahb_previous_resp === 1'b1)
      fail($sformatf("OKAY to %03h after an ERROR cycle", ahb_request.address));
    ahb_hwdata <= 32'h0;
    last_addr_cycle = ahb_result.addr_cycle;
    last_done_cycle = cycle;
    last_done_ns = $realtime;
    $display("TRACE AHB %0d %0d %s %03h %0d %08h %s", ahb_result.addr_cycle, cycle, ahb_request.write ? "W" : "R",
             ahb_request.address, ahb_request.size, ahb_request.write ? ahb_request.wdata : ahb_result.data, ahb_result.error ? "ERROR" : "OKAY");
    if (int'(ahb_request.kind) == AHB_RESET_WRITE)
      return;
    if (int'(ahb_request.check) == CHECK_ERROR && !ahb_result.error)
      fail($sformatf("%s: %s of %03h size %0d got OKAY, expected ERROR", request_name, ahb_request.write ? "write" : "read",
                     ahb_request.address, ahb_request.size));
    if ((int'(ahb_request.check) == CHECK_OKAY || int'(ahb_request.check) == CHECK_VALUE) && ahb_result.error)
      fail($sformatf("%s: %s of %03h got ERROR", request_name, ahb_request.write ? "write" : "read", ahb_request.address));
    else if (int'(ahb_request.check) == CHECK_VALUE && ahb_result.data !== ahb_request.expected)
      fail($sformatf("%s: %03h read %08h, expected %08h", request_name, ahb_request.address, ahb_result.data, ahb_request.expected));
  endfunction

  function automatic void ahb_interrupt();
    $display("TRACE ABORT %0d %0d W %03h %08h %s", ahb_result.addr_cycle, ahb_result.done_cycle, ahb_request.address, ahb_request.wdata,
             ahb_result.completed ? (ahb_result.error ? "ERROR" : "OKAY") : "OPEN");
    ahb_results.push_back(ahb_result);
    ahb_reset_start();
  endfunction

  // Bus monitor, checked on the values that this edge samples
  function automatic void ahb_monitor();
    if (ahb_hresetn === 1'b0) begin
      ahb_reset_count++;
      if (ahb_reset_count >= 2) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail("ahb_hreadyout low or ahb_hresp high during the AHB reset");
        if (ahb_hrdata !== 32'h0)
          fail("ahb_hrdata not 0 during the AHB reset");
      end
    end else begin
      ahb_reset_count = 0;
      if (ahb_checks && ahb_state != STATE_DATA) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail("no zero-wait OKAY outside a transfer");
        if (ahb_hrdata !== 32'h0)
          fail("ahb_hrdata not 0 outside a transfer");
      end
      if (ahb_checks && ahb_state == STATE_DATA && ahb_hrdata !== 32'h0 && !(ahb_hreadyout === 1'b1 && !ahb_request.write))
        fail("ahb_hrdata not 0 outside the last cycle of a read");
    end
    if (ahb_irq !== irq_seen) begin
      $display("TRACE IRQ %0d %0d", cycle, ahb_irq);
      irq_seen = ahb_irq;
    end
  endfunction

  always @(posedge hclk) begin
    bit next;
    ahb_monitor();
    next = 1'b0;
    case (ahb_state)
      STATE_IDLE:
        next = 1'b1;
      STATE_ADDRESS: begin
        if (ahb_hready === 1'b1) begin
          ahb_result.addr_cycle = cycle;
          ahb_transfers++;
          ahb_hsel <= 1'b0;
          ahb_htrans <= 2'b00;
          ahb_hwdata <= ahb_request.write ? ahb_request.wdata : 32'h0;
          ahb_previous_ready = 1'b1;
          ahb_previous_resp = 1'b0;
          ahb_waits = 0;
          ahb_state = STATE_DATA;
          if (int'(ahb_request.kind) == AHB_RESET_WRITE && ahb_request.delay == 8'd0)
            ahb_interrupt();
        end else if (++ahb_waits > 200) begin
          fail($sformatf("AHB address phase to %03h never taken", ahb_request.address));
          ahb_finish();
        end
      end
      STATE_DATA: begin
        if (ahb_previous_resp === 1'b1 && ahb_previous_ready === 1'b0 && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1))
          fail($sformatf("ERROR response to %03h not two cycles", ahb_request.address));
        if (ahb_hreadyout === 1'b1) begin
          ahb_complete();
          if (int'(ahb_request.kind) == AHB_RESET_WRITE)
            ahb_interrupt();
          else begin
            ahb_finish();
            next = 1'b1;
          end
        end else begin
          ahb_previous_ready = ahb_hreadyout;
          ahb_previous_resp = ahb_hresp;
          ahb_waits++;
          if (int'(ahb_request.kind) == AHB_RESET_WRITE && ahb_waits == int'(ahb_request.delay))
            ahb_interrupt();
          else if (ahb_waits > 400) begin
            fail($sformatf("AHB transfer to %03h never completed", ahb_request.address));
            ahb_finish();
          end
        end
      end
      STATE_DELAY: begin
        ahb_count--;
        if (ahb_count <= 0) begin
          ahb_finish();
          next = 1'b1;
        end
      end
      STATE_RESET: begin
        ahb_count--;
        if (ahb_count == 0) begin
          ahb_hresetn <= 1'b1;
          ahb_transfers = 0;
          $display("TRACE HRST %0d 1", cycle);
          if (int'(ahb_request.kind) == AHB_RESET_WRITE)
            ahb_state = STATE_IDLE;
          else
            ahb_finish();
          next = 1'b1;
        end
      end
      STATE_WAIT_RELEASE:
        if (core_releases != ahb_seen_resets) begin
          ahb_finish();
          next = 1'b1;
        end
      STATE_WAIT_RESET:
        if (in_reset_count >= 2) begin
          ahb_finish();
          next = 1'b1;
        end
      STATE_BUSY: begin
        ahb_htrans <= 2'b01;
        ahb_hwdata <= 32'hFFFF_FFFF;
        ahb_state = STATE_BUSY_END;
      end
      STATE_BUSY_END: begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_state = STATE_BUSY_DONE;
      end
      STATE_BUSY_DONE: begin
        ahb_hwdata <= 32'h0;
        ahb_finish();
      end
      default:
        ahb_state = STATE_IDLE;
    endcase
    if (next && ahb_checks && ahb_requests.size() > 0)
      ahb_start();
  end

  function automatic logic [11:0] rate_address(int o, int c);
    return 12'h040 + 12'(16 * o + 4 * c);
  endfunction

  function automatic logic [11:0] tx_count_address(int o);
    return 12'h100 + 12'(4 * o);
  endfunction

  function automatic logic [11:0] rx_count_address(int i);
    return 12'h120 + 12'(4 * i);
  endfunction

  function automatic int rate_reset(int c);
    return (c == 0) ? 96 : (c == 3) ? 32 : 64;
  endfunction

  function automatic logic [31:0] fault_sec(int n);
    return 32'h1 << (4 * n);
  endfunction

  function automatic logic [31:0] fault_ded(int n);
    return 32'h2 << (4 * n);
  endfunction

  function automatic logic [31:0] fault_link(int n);
    return 32'h4 << (4 * n);
  endfunction

  function automatic logic [31:0] fault_pkt(int n);
    return 32'h8 << (4 * n);
  endfunction

  function automatic logic [31:0] fault_credit(int n);
    return 32'h1 << (24 + n);
  endfunction

  // Waiting tasks
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit network_empty();
    /*verilator unroll_disable*/
    for (int p = 0; p < NUM_PORTS; p++)
      for (int v = 0; v < NUM_VC; v++) begin
        if (source_queue[p][v].size() > 0 || expect_queue[p][v].size() > 0 || owed[p][v].size() > 0)
          return 1'b0;
        if (source_credit[p][v] != DEPTH || down_credit[p][v] != DEPTH || owner[p][v] >= 0)
          return 1'b0;
      end
    return 1'b1;
  endfunction

  function automatic void report_network();
    /*verilator unroll_disable*/
    for (int p = 0; p < NUM_PORTS; p++)
      for (int v = 0; v < NUM_VC; v++)
        if (source_queue[p][v].size() > 0 || expect_queue[p][v].size() > 0 || owed[p][v].size() > 0
            || source_credit[p][v] != DEPTH || down_credit[p][v] != DEPTH || owner[p][v] >= 0)
          $display("  port %0d VC %0d: %0d queued, %0d awaited, upstream credit %0d, downstream credit %0d, %0d owed, owner %0d",
                   p, v, source_queue[p][v].size(), expect_queue[p][v].size(), source_credit[p][v],
                   down_credit[p][v], owed[p][v].size(), owner[p][v]);
  endfunction

  task automatic wait_drain(input int limit, input string what);
    int waited;
    waited = 0;
    @(posedge clk);
    @(negedge clk);
    while (!network_idle && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!network_idle) begin
      fail($sformatf("%s: traffic did not drain within %0d cycles", what, limit));
      report_request = 1'b1;
    end
    wait_cycles(8);
  endtask

  task automatic wait_sent(int port);
    int waited;
    waited = 0;
    for (int v = 0; v < NUM_VC; v++)
      while (source_queue[port][v].size() > 0 && waited < 4000) begin
        @(negedge clk);
        waited++;
      end
    @(negedge clk);
  endtask

  // Wait for the start of the next round plus an offset, rounds counted from the first cycle after reset
  task automatic wait_round_start(int offset);
    int unsigned target;
    target = release_cycle + ((cycle - release_cycle) / ROUND + 1) * ROUND + offset;
    while (cycle < target)
      @(negedge clk);
  endtask

  function automatic int round_of(int unsigned at);
    return int'((at - release_cycle) / ROUND);
  endfunction

  task automatic clear_logs();
    /*verilator unroll_disable*/
    for (int o = 0; o < NUM_PORTS; o++)
      tx_log[o].clear();
  endtask

  function automatic int count_tx(int o, int unsigned after, int unsigned upto);
    int count;
    count = 0;
    for (int k = 0; k < tx_log[o].size(); k++)
      if (tx_log[o].at(k).cycle > after && tx_log[o].at(k).cycle <= upto)
        count++;
    return count;
  endfunction

  // Loops from here on carry unroll_disable. Verilator would otherwise copy every inlined task into each
  // iteration, and the bench would take many minutes to compile.

  // Fault register tasks
  task automatic expect_fault(input logic [31:0] expected, input string what);
    wait_cycles(24);
    reg_expect(REG_FAULT, expected, what);
    if (expected != 32'h0) begin
      reg_write(REG_FAULT, expected);
      reg_expect(REG_FAULT, 32'h0, $sformatf("%s, FAULT after W1C", what));
    end
    ahb_sync();
    $display("  %s: FAULT checked for %08h", what, expected);
  endtask

  // Wait until ahb_irq reaches level, at most limit_ns after since_ns, with the bus idle
  task automatic expect_irq(input logic level, input real since_ns, input real limit_ns, input string what);
    while (ahb_irq !== level && ($realtime - since_ns) <= limit_ns)
      @(posedge hclk);
    if (ahb_irq !== level)
      fail($sformatf("%s: ahb_irq not %0d within %0.1f ns", what, level, limit_ns));
    else
      $display("  %s: ahb_irq %0d after %0.1f ns", what, level, $realtime - since_ns);
    @(negedge clk);
  endtask

  function automatic void check_counts(string what);
    /*verilator unroll_disable*/
    /*verilator unroll_disable*/
    for (int n = 0; n < NUM_PORTS; n++) begin
      reg_expect(tx_count_address(n), bench_tx_count[n], $sformatf("%s TX_COUNT %0d", what, n));
      reg_expect(rx_count_address(n), bench_rx_written[n], $sformatf("%s RX_COUNT %0d", what, n));
    end
  endfunction

  // Per-round grant counts, each flit counted in the round of its grant cycle
  int check_output [$];
  int check_class [$];
  int check_round [$];
  int check_expected [$];

  function automatic void expect_round(int o, int c, int round, int expected);
    check_output.push_back(o);
    check_class.push_back(c);
    check_round.push_back(round);
    check_expected.push_back(expected);
  endfunction

  function automatic int round_count(int o, int c, int round, int offset);
    int count;
    count = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k < tx_log[o].size(); k++)
      if (vc_class(int'(tx_log[o].at(k).vc)) == c && tx_log[o].at(k).cycle >= release_cycle + 32'(offset)
          && round_of(tx_log[o].at(k).cycle - 32'(offset)) == round)
        count++;
    return count;
  endfunction

  task automatic check_rounds(input string what);
    int misses;
    misses = 0;
    /*verilator unroll_disable*/
    foreach (check_output[k])
      if (round_count(check_output[k], check_class[k], check_round[k], GRANT_TO_PINS) != check_expected[k])
        misses++;
    if (misses != 0)
      fail($sformatf("%s: %0d per-round grant counts differ from the rates", what, misses));
    else
      $display("  %s: %0d round counts match, rounds taken %0d cycles before the pins", what, check_output.size(),
               GRANT_TO_PINS);
    /*verilator unroll_disable*/
    foreach (check_output[k])
      $display("    output %0d class %0d round %0d: %0d flits, expected %0d", check_output[k], check_class[k],
               check_round[k], round_count(check_output[k], check_class[k], check_round[k], GRANT_TO_PINS),
               check_expected[k]);
    check_output.delete();
    check_class.delete();
    check_round.delete();
    check_expected.delete();
  endtask

  // A run of tx on one output has no idle cycle from its first to its last flit
  task automatic check_busy(input int o, input string what);
    int unsigned first;
    int unsigned last;
    if (tx_log[o].size() == 0) begin
      fail($sformatf("%s: nothing sent on output %0d", what, o));
      return;
    end
    first = tx_log[o].at(0).cycle;
    last = tx_log[o].at(tx_log[o].size() - 1).cycle;
    if (last - first + 1 != tx_log[o].size())
      fail($sformatf("%s: output %0d sent %0d flits in %0d cycles", what, o, tx_log[o].size(), last - first + 1));
    else
      $display("  %s: output %0d busy for all %0d cycles", what, o, tx_log[o].size());
  endtask

  // Straps and time base start for each run
  function automatic void set_straps();
    case (test_name)
      "workload": begin node_id = 4'd5; time_base = 16'hF400; end
      "idle": begin node_id = 4'd6; time_base = 16'h1234; end
      "partial": begin node_id = 4'd4; time_base = 16'h8000; end
      "order": begin node_id = 4'd2; time_base = 16'hA000; end
      "rates": begin node_id = 4'd10; time_base = 16'h0100; end
      "sparse": begin node_id = 4'd13; time_base = 16'hFF00; end
      "secded": begin node_id = 4'd2; time_base = 16'h4000; end
      "protocol": begin node_id = 4'd12; time_base = 16'h2000; end
      "core_reset": begin node_id = 4'd3; time_base = 16'h7FF0; end
      "ahb_reset": begin node_id = 4'd1; time_base = 16'h3000; end
      "registers": begin node_id = 4'd9; time_base = 16'h0000; end
      "mixed": begin node_id = 4'd14; time_base = 16'hC000; end
      default: begin node_id = 4'd0; time_base = 16'h0000; end
    endcase
  endfunction

  task automatic stop_streams();
    /*verilator unroll_disable*/
    for (int p = 0; p < NUM_PORTS; p++)
      for (int v = 0; v < NUM_VC; v++)
        stream_on[p][v] = 1'b0;
  endtask

  // Drop the queued packets whose head has not been sent, so that the drain after a stream is short
  task automatic drop_unstarted();
    /*verilator unroll_disable*/
    for (int p = 0; p < NUM_PORTS; p++)
      for (int v = 0; v < NUM_VC; v++) begin
        int keep;
        keep = 0;
        /*verilator unroll_disable*/
        while (keep < source_queue[p][v].size() && !source_queue[p][v].at(keep).head)
          keep++;
        /*verilator unroll_disable*/
        while (source_queue[p][v].size() > keep)
          void'(source_queue[p][v].pop_back());
      end
  endtask

  task automatic start_stream(int port, int vc, int out, int length);
    stream_out[port][vc] = out;
    stream_length[port][vc] = length;
    stream_on[port][vc] = 1'b1;
  endtask

  task automatic release_sink(int o, int v);
    sink_mode[o][v] = SINK_PROMPT;
    /*verilator unroll_disable*/
    for (int k = 0; k < owed[o][v].size(); k++)
      owed[o][v].set(k, cycle);
  endtask

  function automatic int count_vc(int o, int v);
    int count;
    count = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k < tx_log[o].size(); k++)
      if (int'(tx_log[o].at(k).vc) == v)
        count++;
    return count;
  endfunction

  // Full load on every port
  task automatic run_workload();
    int vcs [NUM_PORTS];
    int outputs [NUM_PORTS];
    int lowest;
    int waited;
    int unsigned hundredths;
    vcs = '{0, 1, 2, class_vc(3), 0, 1};
    outputs = '{4, 3, 5, 0, 1, 2};

    $display("Streaming six inputs at full rate, one output each, one-flit packets mixed with long ones");
    /*verilator unroll_disable*/
    for (int p = 0; p < NUM_PORTS; p++) begin
      stream_exact_next[p][vcs[p]] = 1'b1;
      start_stream(p, vcs[p], outputs[p], 0);
    end

    waited = 0;
    while (waited < 200) begin
      bit all_started;
      all_started = 1'b1;
      /*verilator unroll_disable*/
      for (int o = 0; o < NUM_PORTS; o++)
        if (first_tx_cycle[o] == 32'hFFFF_FFFF)
          all_started = 1'b0;
      if (all_started)
        break;
      @(negedge clk);
      waited++;
    end
    if (waited >= 200)
      fail("not every output started sending");

    window_start = cycle + 64;
    window_end = window_start + 1920;
    $display("Measuring throughput over cycles %0d to %0d", window_start, window_end);
    while (cycle < window_end + 4) begin
      wait_cycles(512);
      $display("  cycle %0d, %0d flits sent on output 0", cycle, bench_tx_count[0]);
    end
    stop_streams();
    wait_drain(3000, "workload");

    lowest = window_count[0];
    /*verilator unroll_disable*/
    for (int o = 1; o < NUM_PORTS; o++)
      if (window_count[o] < lowest)
        lowest = window_count[o];
    /*verilator unroll_disable*/
    for (int o = 0; o < NUM_PORTS; o++)
      $display("  output %0d: %0d flits in %0d cycles", o, window_count[o], window_end - window_start);
    hundredths = 32'(lowest) * 10000 / (window_end - window_start);
    if (hundredths % 100 == 0)
      $display("FIGURE port_throughput_pct %0d", hundredths / 100);
    else
      $display("FIGURE port_throughput_pct %0d.%02d", hundredths / 100, hundredths % 100);
    $display("FIGURE head_latency_cycles %0d", max_latency);
    if (lowest < int'(window_end - window_start))
      fail($sformatf("lowest output throughput %0d of %0d cycles, goal 100%%", lowest, window_end - window_start));
    if (max_latency > LATENCY_LIMIT)
      fail($sformatf("largest uncontended head latency %0d cycles, limit %0d", max_latency, LATENCY_LIMIT));
    if (exact_heads != NUM_PORTS)
      fail($sformatf("%0d heads into the idle switch measured, expected %0d", exact_heads, NUM_PORTS));

    $display("Checking counters and fault status");
    check_counts("workload");
    reg_expect(REG_FAULT, 32'h0, "FAULT after workload");
    if (ahb_irq !== 1'b0)
      fail("ahb_irq high after workload");
  endtask

  // No traffic, quiet bus
  task automatic run_idle();
    $display("Holding the switch idle with the time base running");
    start_edge_count();
    /*verilator unroll_disable*/
    for (int k = 0; k < 5; k++) begin
      wait_cycles(500);
      $display("  cycle %0d", cycle);
      report_edge_count();
    end
    check_edge_count("idle", -1);
    /*verilator unroll_disable*/
    for (int o = 0; o < NUM_PORTS; o++)
      if (bench_tx_count[o] != 0)
        fail($sformatf("output %0d sent %0d flits while idle", o, bench_tx_count[o]));
    if (ahb_irq !== 1'b0)
      fail("ahb_irq high while idle");
  endtask

  // Port 0 to port 4 at half rate, ASIL-D only
  task automatic run_partial();
    $display("Streaming input 0 to output 4 at half rate on VC 0");
    source_half_rate[0] = 1'b1;
    stream_exact_next[0][0] = 1'b1;
    start_edge_count();
    start_stream(0, 0, 4, -12);
    /*verilator unroll_disable*/
    for (int k = 0; k < 5; k++) begin
      wait_cycles(480);
      $display("  cycle %0d, %0d flits sent on output 4", cycle, bench_tx_count[4]);
      report_edge_count();
    end
    stop_streams();
    wait_drain(1000, "partial");
    $display("  drained at cycle %0d", cycle);
    report_edge_count();
    check_edge_count("partial", 0);
    /*verilator unroll_disable*/
    for (int o = 0; o < NUM_PORTS; o++)
      if (o != 4 && bench_tx_count[o] != 0)
        fail($sformatf("output %0d sent %0d flits", o, bench_tx_count[o]));
    if (bench_tx_count[4] < 1000)
      fail($sformatf("only %0d flits sent on output 4", bench_tx_count[4]));
    if (max_latency > LATENCY_LIMIT)
      fail($sformatf("largest head latency %0d cycles at half rate, limit %0d", max_latency, LATENCY_LIMIT));
    $display("  %0d flits on output 4, largest head latency %0d", bench_tx_count[4], max_latency);
  endtask

  // Contention and deadline order
  int order_sources [$];
  int race_output [$];
  int race_first [$];
  int race_second [$];

  localparam int STREAM_EARLY = 24;
  localparam int STREAM_LATE = 8;

  // VC of the rank-th class present when inputs take VCs r, r + 1 and r + 2 modulo NUM_VC
  function automatic int order_rank(int r, int rank);
    int found;
    found = 0;
    for (int v = 0; v < NUM_VC; v++)
      if ((v - r + NUM_VC) % NUM_VC < 3) begin
        if (found == rank)
          return v;
        found++;
      end
    return -1;
  endfunction

  // Send two one-flit heads in one cycle from inputs a and b to output o, slacks slack_a and slack_b
  task automatic head_race(int a, int b, int o, int vc, int slack_a, int slack_b);
    build_packet(vc, o, 1, stamp_ahead(slack_a), 1'b0, 1'b0);
    push_packet(a, vc);
    build_packet(vc, o, 1, stamp_ahead(slack_b), 1'b0, 1'b0);
    push_packet(b, vc);
    race_output.push_back(o);
    race_first.push_back(slack_a < slack_b ? a : b);
    race_second.push_back(slack_a < slack_b ? b : a);
  endtask

  // Compare every output's log with the races sent to it, two flits a race
  task automatic check_races(input string what);
    int next [NUM_PORTS];
    int mismatches;
    mismatches = 0;
    /*verilator unroll_disable*/
    for (int o = 0; o < NUM_PORTS; o++)
      next[o] = 0;
    /*verilator unroll_disable*/
    foreach (race_output[k]) begin
      int o;
      o = race_output[k];
      if (next[o] + 1 >= tx_log[o].size() || int'(tx_log[o].at(next[o]).source) != race_first[k]
          || int'(tx_log[o].at(next[o] + 1).source) != race_second[k]) begin
        if (mismatches == 0)
          fail($sformatf("%s: race %0d on output %0d not won by input %0d against input %0d", what, k, o,
                         race_first[k], race_second[k]));
        mismatches++;
      end
      next[o] += 2;
    end
    if (mismatches == 0)
      $display("  %s: all %0d races won by the earlier deadline", what, race_output.size());
    else
      fail($sformatf("%s: %0d of %0d races lost by the earlier deadline", what, mismatches, race_output.size()));
    race_output.delete();
    race_first.delete();
    race_second.delete();
  endtask

  task automatic run_order();
    logic [15:0] stamp;
    int mismatches;
    int first_high;
    int last_high;
    int low_before;
    int low_after;
    int count;
    int start_round;
    int size;
    int race;
    logic [15:0] wait_stamp;
    int wait_position;

    $display("Setting output 4 rates to 256 (always in credit) and output 5 rates to 0 (always in excess)");
    /*verilator unroll_disable*/
    for (int c = 0; c < NUM_CLASSES; c++) begin
      reg_write(rate_address(4, c), 32'd256);
      reg_write(rate_address(5, c), 32'd0);
    end
    ahb_sync();
    wait_round_start(4);

    $display("Round-robin: inputs 0, 1 and 2 send one-flit ASIL-D packets with one deadline to output 3");
    clear_logs();
    stamp = stamp_ahead(4000);
    /*verilator unroll_disable*/
    for (int k = 0; k < 30; k++)
      for (int i = 0; i < 3; i++) begin
        build_packet(0, 3, 1, stamp, 1'b0, 1'b0);
        push_packet(i, 0);
      end
    wait_drain(2000, "round-robin");
    check_busy(3, "round-robin");
    mismatches = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k < tx_log[3].size(); k++)
      if (int'(tx_log[3].at(k).source) != k % 3) begin
        if (mismatches == 0)
          fail($sformatf("round-robin: flit %0d on output 3 came from input %0d, expected %0d", k, tx_log[3].at(k).source, k % 3));
        mismatches++;
      end
    if (mismatches == 0)
      $display("  round-robin order 0, 1, 2 held for %0d flits", tx_log[3].size());

    $display("Deadline: inputs 4 and 5 send one-flit ASIL-D packets to output 0, input 5 earlier, across the time base wrap");
    clear_logs();
    /*verilator unroll_disable*/
    for (int k = 0; k < 30; k++) begin
      build_packet(0, 0, 1, stamp_ahead(24576), 1'b0, 1'b0);
      push_packet(4, 0);
      build_packet(0, 0, 1, stamp_ahead(256), 1'b0, 1'b0);
      push_packet(5, 0);
    end
    wait_drain(2000, "deadline");
    check_busy(0, "deadline");
    mismatches = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k < tx_log[0].size(); k++)
      if (int'(tx_log[0].at(k).source) != (k < 30 ? 5 : 4))
        mismatches++;
    if (mismatches != 0)
      fail($sformatf("deadline: %0d of 60 flits on output 0 out of earliest-deadline order", mismatches));
    else
      $display("  all 30 earlier packets of input 5 went first");

    // The streamed deadlines climb to one cycle either side of the waiting head's, so the change of winner rests
    // on a slack difference of one. Each streamed head enters staging in the cycle its predecessor is popped.
    $display("Streamed heads: input 1 streams one-flit ASIL-D packets to output 0 while a head of input 3 waits");
    clear_logs();
    wait_stamp = stamp_ahead(1000);

    // Queue the stream, earlier deadlines first
    /*verilator unroll_disable*/
    for (int k = 0; k < STREAM_EARLY + STREAM_LATE; k++) begin
      if (k < STREAM_EARLY)
        stamp = wait_stamp - 16'(STREAM_EARLY - k);
      else
        stamp = wait_stamp + 16'(k - STREAM_EARLY + 1);
      build_packet(0, 0, 1, stamp, 1'b0, 1'b0);
      push_packet(1, 0);
    end

    // Send the waiting head once the stream is on the output
    while (tx_log[0].size() < 4)
      @(negedge clk);
    build_packet(0, 0, 1, wait_stamp, 1'b0, 1'b0);
    push_packet(3, 0);
    wait_drain(400, "streamed heads");
    check_busy(0, "streamed heads");

    // Find the waiting head on output 0
    wait_position = -1;
    mismatches = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k < tx_log[0].size(); k++)
      if (tx_log[0].at(k).source == 4'd3)
        wait_position = k;
      else if (tx_log[0].at(k).source != 4'd1)
        mismatches++;

    // Check the winner on each side of the waiting head's deadline
    size = tx_log[0].size();
    if (size != STREAM_EARLY + STREAM_LATE + 1 || wait_position < 0 || mismatches != 0)
      fail($sformatf("streamed heads: output 0 sent %0d flits, expected %0d from input 1 and one from input 3", size,
                     STREAM_EARLY + STREAM_LATE));
    else if (wait_position < STREAM_EARLY)
      fail($sformatf("streamed heads: head %0d, deadline %0d cycles earlier, lost to input 3 at cycle %0d",
                     wait_position, STREAM_EARLY - wait_position, tx_log[0].at(wait_position).cycle));
    else if (wait_position > STREAM_EARLY)
      fail($sformatf("streamed heads: first later head left at cycle %0d, before input 3 at cycle %0d",
                     tx_log[0].at(STREAM_EARLY).cycle, tx_log[0].at(wait_position).cycle));
    else if (tx_log[0].at(STREAM_EARLY + 1).rx_cycle != tx_log[0].at(STREAM_EARLY - 1).rx_cycle + 1)
      fail($sformatf("streamed heads: first later head received at cycle %0d, not one after its predecessor",
                     tx_log[0].at(STREAM_EARLY + 1).rx_cycle));
    else if (tx_log[0].at(STREAM_EARLY).cycle != tx_log[0].at(STREAM_EARLY - 1).cycle + 1)
      fail($sformatf("streamed heads: input 3 left at cycle %0d, not in the first cycle of the first later head",
                     tx_log[0].at(STREAM_EARLY).cycle));
    else
      $display("  input 1 won with all %0d earlier deadlines, input 3 beat the first later one and left at cycle %0d",
               STREAM_EARLY, tx_log[0].at(STREAM_EARLY).cycle);

    // Check that every earlier streamed head left in its first cycle in staging
    mismatches = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k < STREAM_EARLY && k < size; k++)
      if (tx_log[0].at(k).source == 4'd1 && tx_log[0].at(k).cycle - tx_log[0].at(k).rx_cycle != IDLE_LATENCY) begin
        if (mismatches == 0)
          fail($sformatf("streamed heads: head %0d took %0d cycles, so it waited in staging", k,
                         tx_log[0].at(k).cycle - tx_log[0].at(k).rx_cycle));
        mismatches++;
      end
    if (mismatches == 0 && wait_position >= 0)
      $display("  earlier streamed heads took %0d cycles each, the waiting head %0d", IDLE_LATENCY,
               tx_log[0].at(wait_position).cycle - tx_log[0].at(wait_position).rx_cycle);

    $display("Preemption: an ASIL-B packet on output 4 is cut by ASIL-D packets at flit boundaries");
    clear_logs();
    build_packet(1, 4, 120, stamp_ahead(1000), 1'b0, 1'b0);
    push_packet(0, 1);
    while (tx_log[4].size() < 20)
      @(negedge clk);
    /*verilator unroll_disable*/
    for (int k = 0; k < 3; k++) begin
      build_packet(0, 4, 25, stamp_ahead(1000), 1'b0, 1'b0);
      push_packet(1, 0);
    end
    wait_drain(2000, "preemption");
    first_high = -1;
    last_high = -1;
    /*verilator unroll_disable*/
    for (int k = 0; k < tx_log[4].size(); k++)
      if (tx_log[4].at(k).vc == 3'd0) begin
        if (first_high < 0)
          first_high = k;
        last_high = k;
      end
    low_before = 0;
    low_after = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k < tx_log[4].size(); k++)
      if (tx_log[4].at(k).vc == 3'd1) begin
        if (k < first_high)
          low_before++;
        else if (k > last_high)
          low_after++;
      end
    count = last_high - first_high + 1;
    if (first_high < 0 || count != 75 || tx_log[4].at(last_high).cycle - tx_log[4].at(first_high).cycle != 74)
      fail($sformatf("preemption: ASIL-D flits on output 4 not back to back (%0d entries between first and last)", count));
    else if (low_before == 0 || low_after == 0 || low_before + low_after != 120)
      fail($sformatf("preemption: ASIL-B packet not cut in the middle (%0d before, %0d after)", low_before, low_after));
    else
      $display("  ASIL-B packet cut after %0d flits by 75 ASIL-D flits, %0d after", low_before, low_after);

    // Give the lower classes the earlier deadlines, so that only class order can put class 0 first. Where two
    // classes share a VC, their packets take one class's order and leave in deadline order.
    $display("Class order: four classes to output 5 from inputs 3 to 0, every class in excess, class 3 earliest");
    clear_logs();
    /*verilator unroll_disable*/
    for (int c = 0; c < NUM_CLASSES; c++)
      for (int k = 0; k < 2; k++) begin
        build_packet(class_vc(c), 5, 20, stamp_ahead(1000 - 100 * c), 1'b0, 1'b0);
        push_packet(3 - c, class_vc(c));
      end
    wait_drain(2000, "class order");
    check_busy(5, "class order");
    order_sources.delete();
    /*verilator unroll_disable*/
    for (int rank = 0; rank < NUM_CLASSES; rank++)
      for (int c = NUM_CLASSES - 1; c >= 0; c--)
        if (order_class(c) == rank)
          order_sources.push_back(3 - c);
    mismatches = 0;
    /*verilator unroll_disable*/
    for (int k = 1; k < tx_log[5].size(); k++)
      if (tx_log[5].at(k).vc < tx_log[5].at(k - 1).vc)
        mismatches++;
    if (mismatches != 0)
      fail($sformatf("class order: output 5 went back to a higher class %0d times", mismatches));
    mismatches = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k < tx_log[5].size() && k < 40 * NUM_CLASSES; k++)
      if (int'(tx_log[5].at(k).source) != order_sources[k / 40]) begin
        if (mismatches == 0)
          fail($sformatf("class order: flit %0d on output 5 came from input %0d, expected %0d", k,
                         tx_log[5].at(k).source, order_sources[k / 40]));
        mismatches++;
      end
    if (tx_log[5].size() != 40 * NUM_CLASSES)
      fail($sformatf("class order: output 5 sent %0d flits, expected %0d", tx_log[5].size(), 40 * NUM_CLASSES));
    else if (mismatches == 0)
      $display("  output 5 served inputs %0d, %0d, %0d, %0d in turn, VCs in ascending order", order_sources[0],
               order_sources[1], order_sources[2], order_sources[3]);

    // Inputs 0 to 2 feed output 4, where every class is in credit, and inputs 3 to 5 output 5, where every class
    // is in excess. Each input takes every VC in turn.
    $display("Class order on every input and VC: three inputs on distinct VCs to outputs 4 and 5");
    /*verilator unroll_disable*/
    for (int r = 0; r < NUM_VC; r++) begin
      clear_logs();
      /*verilator unroll_disable*/
      for (int i = 0; i < NUM_PORTS; i++)
        for (int k = 0; k < 2; k++) begin
          int vc;
          vc = (i % 3 + r) % NUM_VC;
          build_packet(vc, 4 + i / 3, 10, stamp_ahead(1000 - 100 * vc), 1'b0, 1'b0);
          push_packet(i, vc);
        end
      wait_drain(1000, "class order on every input");
      /*verilator unroll_disable*/
      for (int o = 4; o < 6; o++) begin
        check_busy(o, $sformatf("class order, rotation %0d", r));
        mismatches = 0;
        /*verilator unroll_disable*/
        for (int k = 0; k < tx_log[o].size(); k++) begin
          int expected;
          expected = -1;
          /*verilator unroll_disable*/
          for (int i = 3 * (o - 4); i < 3 * (o - 3); i++)
            if (k / 20 < 3 && (i % 3 + r) % NUM_VC == order_rank(r, k / 20))
              expected = i;
          if (int'(tx_log[o].at(k).source) != expected)
            mismatches++;
        end
        if (mismatches != 0 || tx_log[o].size() != 60)
          fail($sformatf("class order, rotation %0d: output %0d sent %0d flits, %0d out of class order", r, o,
                         tx_log[o].size(), mismatches));
      end
    end

    $display("Deadline: three heads wait behind a long packet on output 1, one overdue past the slack floor");
    clear_logs();
    build_packet(0, 1, 200, stamp_ahead(1000), 1'b0, 1'b0);
    push_packet(2, 0);
    while (tx_log[1].size() < 10)
      @(negedge clk);
    build_packet(0, 1, 1, stamp_ahead(50), 1'b0, 1'b0);
    push_packet(5, 0);
    build_packet(0, 1, 1, stamp_ahead(-100), 1'b0, 1'b0);
    push_packet(4, 0);
    build_packet(0, 1, 1, stamp_ahead(-32700), 1'b0, 1'b0);
    push_packet(3, 0);
    wait_drain(2000, "saturated slack");
    size = tx_log[1].size();
    if (size != 203 || tx_log[1].at(200).source != 4'd3 || tx_log[1].at(201).source != 4'd4 || tx_log[1].at(202).source != 4'd5)
      fail("saturated slack: heads after the long packet not in order 3, 4, 5");
    else
      $display("  waiting heads left in deadline order, the overdue one first");

    // Keep every head at least 16 cycles of slack away from the power of two, so that the few cycles between
    // the stamp and the entry to staging cannot move it across
    $display("Deadline races: pairs of heads reach an idle output in one cycle, slacks on either side of a power of two");
    clear_logs();
    race = 0;
    /*verilator unroll_disable*/
    for (int k = 5; k < 16; k++)
      for (int sign = -1; sign <= 1; sign += 2)
        for (int role = 0; role < 2; role++) begin
          int low;
          int high;
          low = (k == 15) ? sign * 20000 - 16 : sign * (1 << k) - 16;
          high = low + 32;
          /*verilator unroll_disable*/
          for (int g = 0; g < 3; g++)
            head_race(2 * g, 2 * g + 1, (2 * g + 3) % NUM_PORTS, race % NUM_VC, role == 0 ? low : high,
                      role == 0 ? high : low);
          race++;
          wait_cycles(12);
        end
    wait_drain(400, "deadline races");
    check_races("deadline races");

    $display("Second offers on every input and output: ASIL-D holds output A, so the losing input's other flits leave on B");
    /*verilator unroll_disable*/
    for (int o = 0; o < 4; o++)
      for (int c = 0; c < 2; c++)
        reg_write(rate_address(o, c), 32'd256);
    ahb_sync();
    wait_round_start(4);
    /*verilator unroll_disable*/
    for (int phase = 0; phase < 2; phase++) begin
      // Put ASIL-D in excess on each B of the second phase, so that the second offer there ranks below the first
      // only by credit
      if (phase == 1) begin
        $display("  ASIL-D second offers, in excess on B");
        /*verilator unroll_disable*/
        for (int g = 0; g < 3; g++)
          reg_write(rate_address((2 * g + 4) % NUM_PORTS, 0), 32'd0);
        ahb_sync();
        wait_round_start(4);
      end
      clear_logs();
      /*verilator unroll_disable*/
      for (int g = 0; g < 3; g++) begin
        /*verilator unroll_disable*/
        for (int k = 0; k < 12; k++) begin
          build_packet(0, (2 * g + 4 + phase) % NUM_PORTS, 10, stamp_ahead(1000), 1'b0, 1'b0);
          push_packet(2 * g + 1 - phase, 0);
        end
        build_packet(1, (2 * g + 4 + phase) % NUM_PORTS, 20, stamp_ahead(1000), 1'b0, 1'b0);
        push_packet(2 * g + phase, 1);
      end
      /*verilator unroll_disable*/
      for (int g = 0; g < 3; g++)
        wait_sent(2 * g + phase);
      /*verilator unroll_disable*/
      for (int g = 0; g < 3; g++)
        for (int k = 0; k < 10; k++) begin
          build_packet(2 - 2 * phase, (2 * g + 5 - phase) % NUM_PORTS, 4, stamp_ahead(1000), 1'b0, 1'b0);
          push_packet(2 * g + phase, 2 - 2 * phase);
        end
      wait_drain(1000, "second offers on every input");
      /*verilator unroll_disable*/
      for (int g = 0; g < 3; g++) begin
        int a;
        int b;
        int last_high_class;
        int first_low_class;
        a = (2 * g + 4 + phase) % NUM_PORTS;
        b = (2 * g + 5 - phase) % NUM_PORTS;
        check_busy(b, $sformatf("second offers of input %0d", 2 * g + phase));
        last_high_class = -1;
        first_low_class = -1;
        /*verilator unroll_disable*/
        for (int k = 0; k < tx_log[a].size(); k++) begin
          if (tx_log[a].at(k).vc == 3'd0 && int'(tx_log[a].at(k).source) != 2 * g + phase)
            last_high_class = int'(tx_log[a].at(k).cycle);
          else if (first_low_class < 0)
            first_low_class = int'(tx_log[a].at(k).cycle);
        end
        if (first_low_class < last_high_class || tx_log[b].size() == 0
            || int'(tx_log[b].at(tx_log[b].size() - 1).cycle) >= first_low_class)
          fail($sformatf("second offers: input %0d sent ASIL-B on output %0d before its flits on output %0d ended",
                         2 * g + phase, a, b));
      end
    end

    $display("Second offers: input 0 has ASIL-B for output 4 and QM real-time for output 5, input 1 ASIL-D for output 4");
    reg_write(rate_address(4, 0), 32'd192);
    reg_write(rate_address(4, 1), 32'd64);
    reg_write(rate_address(5, 2), 32'd64);
    ahb_sync();
    wait_round_start(4);
    clear_logs();
    start_round = round_of(cycle);
    start_stream(1, 0, 4, 8);
    build_packet(1, 4, 420, stamp_ahead(2000), 1'b0, 1'b0);
    push_packet(0, 1);
    start_stream(0, 2, 5, 4);
    while (round_of(cycle) < start_round + 4) begin
      wait_cycles(256);
      $display("  cycle %0d, round %0d", cycle, round_of(cycle));
    end
    wait_cycles(16);
    stop_streams();
    wait_drain(4000, "second offers");
    /*verilator unroll_disable*/
    for (int r = start_round + 1; r <= start_round + 3; r++) begin
      expect_round(4, 0, r, 192);
      expect_round(4, 1, r, 64);
      expect_round(5, 2, r, 192);
    end
    check_rounds("second offers");
    reg_expect(REG_FAULT, 32'h0, "FAULT after order");
  endtask

  // Grants a round for class c on an output where the classes in mask are backlogged: in-credit grants go in
  // class order, and the rest of the round goes to the lowest backlogged class
  function automatic int round_share(int rates [NUM_CLASSES], int mask, int c);
    int left;
    int share [NUM_CLASSES];
    int lowest;
    left = ROUND;
    lowest = -1;
    for (int k = 0; k < NUM_CLASSES; k++) begin
      share[k] = 0;
      if (mask[k]) begin
        share[k] = (rates[k] < left) ? rates[k] : left;
        left -= share[k];
        if (lowest < 0)
          lowest = k;
      end
    end
    if (lowest >= 0)
      share[lowest] += left;
    return share[c];
  endfunction

  // Bandwidth credits across round boundaries
  task automatic run_rates();
    int set_a [NUM_CLASSES];
    int set_b [NUM_CLASSES];
    int output1_rates [NUM_CLASSES];
    int streamed;
    int start_round;
    int write_round;
    set_a = '{40, 60, 80, 50};
    set_b = '{20, 100, 300, 0};
    output1_rates = '{100, 64, 100, 32};

    $display("Writing rates: output 4 classes 40, 60, 80, 50; output 1 classes 0 and 2 at 100");
    /*verilator unroll_disable*/
    for (int c = 0; c < NUM_CLASSES; c++)
      reg_write(rate_address(4, c), 32'(set_a[c]));
    reg_write(rate_address(1, 0), 32'd100);
    reg_write(rate_address(1, 2), 32'd100);
    ahb_sync();
    wait_round_start(4);

    // Each class streams from input 3 - c on its own VC. Where class 3 has no VC of its own, its stream joins
    // class 2's VC and must take class 2's rate.
    $display("Streaming four classes into output 4 and two into output 1");
    clear_logs();
    start_round = round_of(cycle);
    streamed = 0;
    /*verilator unroll_disable*/
    for (int c = 0; c < NUM_CLASSES; c++) begin
      start_stream(3 - c, class_vc(c), 4, 10);
      streamed |= 1 << order_class(c);
    end
    start_stream(4, 0, 1, 10);
    start_stream(5, 2, 1, 10);
    while (round_of(cycle) < start_round + 2) begin
      wait_cycles(256);
      $display("  cycle %0d, round %0d", cycle, round_of(cycle));
    end
    wait_cycles(16);

    write_round = round_of(cycle);
    $display("Writing new output 4 rates 20, 100, 300, 0 in round %0d", write_round);
    /*verilator unroll_disable*/
    for (int c = 0; c < NUM_CLASSES; c++)
      reg_write(rate_address(4, c), 32'(set_b[c]));
    ahb_sync();
    if (round_of(last_done_cycle) != write_round || (last_done_cycle - release_cycle) % ROUND > ROUND - 16)
      fail("rate writes did not finish inside one round, so the test is void");

    while (round_of(cycle) < write_round + 3)
      wait_cycles(64);
    wait_cycles(16);
    stop_streams();
    wait_drain(4000, "rates");

    /*verilator unroll_disable*/
    for (int r = start_round + 1; r <= write_round + 2; r++) begin
      /*verilator unroll_disable*/
      for (int c = 0; c < NUM_CLASSES; c++)
        if (streamed[c])
          expect_round(4, c, r, round_share((r <= write_round) ? set_a : set_b, streamed, c));
      expect_round(1, 0, r, round_share(output1_rates, 32'b101, 0));
      expect_round(1, 2, r, round_share(output1_rates, 32'b101, 2));
    end
    check_rounds("rates");
    /*verilator unroll_disable*/
    for (int c = 0; c < NUM_CLASSES; c++)
      reg_expect(rate_address(4, c), 32'(set_b[c]), $sformatf("RATE output 4 class %0d", c));
    reg_expect(REG_FAULT, 32'h0, "FAULT after rates");
  endtask

  // VC among mask that a source sends first, from its round-robin position
  function automatic int first_pick(int port, int mask);
    for (int k = 1; k <= NUM_VC; k++)
      if (mask[(source_last_vc[port] + k) % NUM_VC])
        return (source_last_vc[port] + k) % NUM_VC;
    return -1;
  endfunction

  // Sparse bursts with idle gaps and late credits
  task automatic run_sparse();
    int first_vc;
    int pair_mask;
    pair_mask = (1 << 1) | (1 << (NUM_VC - 1));
    $display("Sending 34 bursts with idle gaps, credits returned 30 to 150 cycles late");
    /*verilator unroll_disable*/
    for (int v = 0; v < NUM_VC; v++) begin
      sink_mode[5][v] = SINK_SLOW;
      sink_mode[0][v] = SINK_SLOW;
    end
    /*verilator unroll_disable*/
    for (int burst = 0; burst < 34; burst++) begin
      first_vc = first_pick(2, (1 << NUM_VC) - 1);
      /*verilator unroll_disable*/
      for (int v = 0; v < NUM_VC; v++) begin
        build_packet(v, 5, rand_range(1, 4), stamp_ahead(rand_range(-300, 3000)), 1'b1, v == first_vc);
        push_packet(2, v);
      end
      first_vc = first_pick(0, pair_mask);
      /*verilator unroll_disable*/
      for (int v = 1; v < NUM_VC; v++)
        if (pair_mask[v]) begin
          build_packet(v, 0, rand_range(1, 3), stamp_ahead(rand_range(0, 500)), 1'b1, v == first_vc);
          push_packet(0, v);
        end
      wait_sent(2);
      wait_sent(0);
      wait_cycles(rand_range(60, 300));
      if (burst % 6 == 5)
        $display("  burst %0d done at cycle %0d, round %0d", burst + 1, cycle, round_of(cycle));
    end
    wait_drain(2000, "sparse");
    if (exact_heads != 68)
      fail($sformatf("%0d heads into an idle switch measured, expected 68", exact_heads));
    $display("  %0d heads into an idle switch, all at %0d cycles", exact_heads, IDLE_LATENCY);
    check_counts("sparse");
    reg_expect(REG_FAULT, 32'h0, "FAULT after sparse");
  endtask

  // SEC-DED outcomes
  logic [127:0] code_vectors [16];

  task automatic secded_case(input string name, input logic [31:0] expected);
    push_packet(1, 1);
    wait_drain(400, name);
    expect_fault(expected, name);
  endtask

  // Output 3 is 011 in the route field, so each flipped bit reads as output 2, output 1 or the unused value 7
  task automatic route_bit_errors();
    $display("Single errors in each route bit of this switch, on every input");
    /*verilator unroll_disable*/
    for (int p = 0; p < NUM_PORTS; p++)
      for (int b = 0; b < 3; b++) begin
        build_packet((p + b) % NUM_VC, 3, 2, stamp_ahead(500), 1'b1, 1'b0);
        flip_bits(0, 54 + 3 * int'(node_id) + b, -1);
        push_packet(p, (p + b) % NUM_VC);
      end
    wait_drain(400, "route bits on every input");
    expect_fault(fault_sec(0) | fault_sec(1) | fault_sec(2) | fault_sec(3) | fault_sec(4) | fault_sec(5),
                 "route bits on every input");
  endtask

  // Race a head with stamp bit j in error from input 1 against a clean head from input 4 to output 3
  // The slack at entry is chosen so that correcting bit j carries or borrows from bit j up to bit k, with
  // the bits above k all set to fill. The clean head is 8 later and then 8 earlier, so a correction that
  // is off by any carry loses a race.
  task automatic stamp_race(input int j, input int k, input bit sent, input bit fill);
    logic [15:0] offset;
    logic [15:0] stamp;
    bit found;
    offset = '0;
    /*verilator unroll_disable*/
    for (int b = j; b < 16; b++)
      offset[b] = (b < k) ? ~sent : (b == k) ? sent : fill;

    // Add the cycles before entry, with a margin where the bits below j leave room
    // Below bit 5 the slack is taken exactly 3 cycles after the stamp, as in an idle port.
    offset = offset + ((j >= 5) ? 16'd24 : 16'd3);

    /*verilator unroll_disable*/
    for (int side = 1; side >= -1; side -= 2) begin
      // Pick the free bits from 5 to j - 1 so that the sent stamp has the wanted bit j
      found = 1'b0;
      /*verilator unroll_disable*/
      while (!found) begin
        /*verilator unroll_disable*/
        for (int x = 0; x < (1 << ((j > 5) ? j - 5 : 0)) && !found; x++) begin
          stamp = time_base + offset + 16'(32 * x);
          found = (stamp[j] == sent);
        end
        if (!found)
          @(negedge clk);
      end

      // Send both heads in one cycle
      build_packet(1, 3, 1, stamp, 1'b0, 1'b0);
      flip_bits(0, 102 + j, -1);
      push_packet(1, 1);
      build_packet(1, 3, 1, stamp + 16'(8 * side), 1'b0, 1'b0);
      push_packet(4, 1);
      race_output.push_back(3);
      race_first.push_back(side > 0 ? 1 : 4);
      race_second.push_back(side > 0 ? 4 : 1);
      wait_cycles(12);
    end
  endtask

  task automatic stamp_bit_errors();
    $display("Single errors in stamp bits 0 to 14 of heads that race, input 1 against input 4 on output 3");
    clear_logs();
    /*verilator unroll_disable*/
    for (int j = 0; j < 15; j++) begin
      /*verilator unroll_disable*/
      for (int k = j; k < 15; k++) begin
        stamp_race(j, k, 1'b1, 1'b0);
        stamp_race(j, k, 1'b1, 1'b1);
        stamp_race(j, k, 1'b0, 1'b0);
        stamp_race(j, k, 1'b0, 1'b1);
      end
      $display("  stamp bit %0d raced at cycle %0d", j, cycle);
    end
    wait_drain(400, "stamp bit races");
    check_races("stamp bit races");
    expect_fault(fault_sec(1), "stamp bit races");
  endtask

  // Double-error containment

  // Print a named check, past the cap on printed errors
  function automatic void check_rule(bit held, string passed, string broken);
    if (held) begin
      $display("  %s", passed);
      return;
    end
    error_count++;
    $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, broken);
  endfunction

  // Find a flit on the tx pins of output out, or of any output for -1, and return its cycle or -1
  function automatic int pin_cycle(logic [127:0] flit, int out);
    /*verilator unroll_disable*/
    foreach (pin_log[k])
      if (pin_log[k].flit == flit && (out < 0 || int'(pin_log[k].out) == out))
        return int'(pin_log[k].cycle);
    return -1;
  endfunction

  // Queue flits so that the first is on the rx pins in cycle at
  // They stay out of the scratch queue while the task waits, because a stream pushes the whole scratch queue.
  task automatic send_at(int port, int vc, int unsigned at, entry_t flits [$]);
    while (cycle + 1 < at)
      @(negedge clk);
    if (cycle + 1 != at)
      fail($sformatf("packet for rx cycle %0d of input %0d queued in cycle %0d, too late", at, port, cycle));
    packet = flits;
    push_packet(port, vc);
  endtask

  // Start again from an idle switch with every register at its reset value
  task automatic reset_core();
    reset_left = 16;
    while (reset_left > 0 || in_reset_count > 0 || !rst_next)
      @(negedge clk);
    repeat (8) @(posedge hclk);
    @(negedge clk);
  endtask

  // One case on VC 0, with cycles counted on the rx pins from the first flit of the damaged packet
  // Flit hit of the damaged packet has bits bit_a and bit_b flipped. From cycle clean_at the same input VC
  // sends singles one-flit packets and then one of more flits, and input other sends a one-flit packet to
  // the same output VC in cycle other_at. With busy set, input 1 streams on VCs 1 and 2 to that output.
  task automatic damaged_case(input string name, input int port, input int route, input int length, input int hit,
                              input int bit_a, input int bit_b, input int clean_at, input int singles, input int more,
                              input int other, input int other_at, input bit busy);
    int out;
    int unsigned first;
    entry_t front [$];
    entry_t behind [$];
    entry_t alone [$];
    logic [127:0] damaged [$];
    logic [127:0] clean [$];
    logic [127:0] lone;
    int seen;
    int missing;
    int late;
    int late_cycle;
    int arrived;
    string flits;

    out = (route < NUM_PORTS) ? route : 1;
    if (busy)
      name = {name, ", busy"};
    $display("%s: flit %0d of %0d on input %0d VC 0 with bits %0d and %0d flipped, route %0d", name, hit + 1, length,
             port, bit_a, bit_b, route);
    reset_core();
    if (busy) begin
      $display("  input 1 streaming on VCs 1 and 2 to output %0d", out);
      start_stream(1, 1, out, -8);
      start_stream(1, 2, out, -8);
      wait_cycles(40);
    end
    pin_log.delete();
    pin_logging = 1'b1;
    first = cycle + 2;

    // Expect the damaged packet up to the flit with the error, or none of it when that is the head
    build_packet(0, route, length, stamp_ahead(500), 1'b0, 1'b0);
    flip_bits(hit, bit_a, bit_b);
    /*verilator unroll_disable*/
    foreach (packet[k]) begin
      damaged.push_back(packet[k].flit);
      packet[k].deliver = hit > 0 && k <= hit;
      packet[k].tail = packet[k].tail || k == hit;
    end
    front = packet;
    packet.delete();

    // Build the clean packets behind it and the other input's packet
    /*verilator unroll_disable*/
    for (int n = 0; n < singles; n++)
      build_packet(0, out, 1, stamp_ahead(500), 1'b0, 1'b0);
    if (more > 0)
      build_packet(0, out, more, stamp_ahead(500), 1'b0, 1'b0);
    /*verilator unroll_disable*/
    foreach (packet[k])
      clean.push_back(packet[k].flit);
    behind = packet;
    packet.delete();
    build_packet(0, out, 1, stamp_ahead(500), 1'b0, 1'b0);
    lone = packet[0].flit;
    alone = packet;
    packet.delete();

    // Send all three in cycle order
    send_at(port, 0, first, front);
    if (other_at < clean_at) begin
      send_at(other, 0, first + other_at - 1, alone);
      send_at(port, 0, first + clean_at - 1, behind);
    end else begin
      send_at(port, 0, first + clean_at - 1, behind);
      send_at(other, 0, first + other_at - 1, alone);
    end
    wait_sent(port);
    wait_sent(other);
    if (busy) begin
      wait_cycles(20);
      stop_streams();
    end
    wait_drain(3000, name);
    pin_logging = 1'b0;

    // Check rule a: every clean flit behind it leaves 6 cycles after it came in
    missing = 0;
    late = -1;
    /*verilator unroll_disable*/
    foreach (clean[k]) begin
      seen = pin_cycle(clean[k], out);
      if (seen < 0)
        missing++;
      else if (seen != int'(first) + clean_at - 1 + k + IDLE_LATENCY && late < 0) begin
        late = k;
        late_cycle = seen - int'(first) + 1;
      end
    end
    if (missing > 0)
      check_rule(1'b0, "", $sformatf("%s, rule a: %0d of the %0d clean flits behind the damaged packet never left on p%0d_tx",
                                     name, missing, clean.size(), out));
    else if (late >= 0)
      check_rule(1'b0, "", $sformatf("%s, rule a: the clean flit from cycle %0d left on p%0d_tx in cycle %0d, expected %0d",
                                     name, clean_at + late, out, late_cycle, clean_at + late + IDLE_LATENCY));
    else
      check_rule(1'b1, $sformatf("%s, rule a: the %0d clean flits behind it left on p%0d_tx in cycles %0d to %0d", name,
                                 clean.size(), out, clean_at + IDLE_LATENCY, clean_at + clean.size() - 1 + IDLE_LATENCY), "");

    // Check rule b: the other input's packet leaves 6 cycles after it came in
    seen = pin_cycle(lone, out);
    if (seen < 0)
      check_rule(1'b0, "", $sformatf("%s, rule b: input %0d's packet for output %0d VC 0 from cycle %0d never left on p%0d_tx",
                                     name, other, out, other_at, out));
    else
      check_rule(seen == int'(first) + other_at - 1 + IDLE_LATENCY,
                 $sformatf("%s, rule b: input %0d's packet left on p%0d_tx in cycle %0d, %0d cycles after it came in", name,
                           other, out, other_at + IDLE_LATENCY, IDLE_LATENCY),
                 $sformatf("%s, rule b: input %0d's packet from cycle %0d left on p%0d_tx in cycle %0d, expected %0d", name,
                           other, other_at, out, seen - int'(first) + 1, other_at + IDLE_LATENCY));

    // Check rule c: what arrives of the damaged packet ends with the flit with the error, or is nothing
    arrived = 0;
    flits = "";
    /*verilator unroll_disable*/
    foreach (damaged[k])
      if (pin_cycle(damaged[k], -1) >= 0) begin
        arrived |= 1 << k;
        flits = {flits, $sformatf(" %0d", k + 1)};
      end
    if (arrived == 0)
      check_rule(1'b1, $sformatf("%s, rule c: no flit of the damaged packet left", name), "");
    else if (!arrived[hit])
      check_rule(1'b0, "", $sformatf("%s, rule c: flits%s of the damaged packet left, without the flit with the error",
                                     name, flits));
    else
      check_rule(arrived == (1 << (hit + 1)) - 1,
                 $sformatf("%s, rule c: flits%s of the damaged packet left, the last with its error", name, flits),
                 $sformatf("%s, rule c: flits%s of the damaged packet left, more than up to the flit with the error",
                           name, flits));

    expect_fault(fault_ded(port), name);
  endtask

  // Cases A, B and C at node 2, then again with traffic on the other VCs
  task automatic containment_cases();
    reg_expect(REG_ID, ID_VALUE, "ID of the revision with double-error containment");
    ahb_sync();
    /*verilator unroll_disable*/
    for (int busy = 0; busy < 2; busy++) begin
      damaged_case("case A", 3, 0, 2, 1, 118, 20, 60, 1, 3, 2, 41, busy[0]);
      damaged_case("case B", 5, 1, 1, 0, 118, 20, 2, 4, 0, 0, 20, busy[0]);
      damaged_case("case B with route 6", 5, 6, 1, 0, 118, 20, 2, 4, 0, 0, 20, busy[0]);
      damaged_case("case B with route 7", 5, 7, 1, 0, 118, 20, 2, 4, 0, 0, 20, busy[0]);
      damaged_case("case C", 2, 2, 4, 1, 119, 20, 5, 1, 2, 4, 30, busy[0]);
    end
  endtask

  // Send a lone body flit on input 1 VC 0, which is dropped
  function automatic void stray_body();
    build_packet(0, 3, 3, stamp_ahead(500), 1'b0, 1'b0);
    packet.delete(packet.size() - 1);
    packet.delete(packet.size() - 2);
    packet[packet.size() - 1].deliver = 1'b0;
  endfunction

  // Send the scratch packets and a clean one-flit packet on input 1 VC 0, then read FAULT
  task automatic drop_step(input string name, input logic [31:0] expected);
    push_packet(1, 0);
    queue_packet(1, 0, 3, 1, stamp_ahead(500));
    wait_drain(400, name);
    expect_fault(expected, name);
  endtask

  // Each drop is read back through PKT, which a lone body flit sets only on an idle VC
  task automatic drop_rows();
    $display("Drop rows of the framing table on input 1 VC 0");
    build_packet(0, 3, 4, stamp_ahead(500), 1'b1, 1'b0);
    flip_bits(0, 5, 40);
    flip_bits(2, 9, 41);
    drop_packet_entries();
    drop_step("double errors in a head and a body flit, the packet dropped", fault_ded(1));
    stray_body();
    drop_step("body flit after the tail that ended the drop", fault_pkt(1));

    build_packet(0, 3, 1, stamp_ahead(500), 1'b1, 1'b0);
    flip_bits(0, 118, 20);
    build_packet(0, 7, 3, stamp_ahead(500), 1'b0, 1'b0);
    drop_packet_entries();
    drop_step("clean head with route 7 in a drop, its packet dropped", fault_ded(1) | fault_pkt(1));
    stray_body();
    drop_step("body flit after the tail of that packet", fault_pkt(1));

    build_packet(0, 3, 1, stamp_ahead(500), 1'b1, 1'b0);
    flip_bits(0, 118, 20);
    build_packet(0, 6, 1, stamp_ahead(500), 1'b0, 1'b0);
    drop_packet_entries();
    drop_step("clean one-flit packet with route 6 in a drop", fault_ded(1) | fault_pkt(1));
    stray_body();
    drop_step("body flit after that one-flit packet", fault_pkt(1));

    build_packet(0, 3, 3, stamp_ahead(500), 1'b1, 1'b0);
    flip_bits(0, 119, 20);
    packet.delete(packet.size() - 1);
    stray_body();
    drop_packet_entries();
    drop_step("head bit of a head, then body flits and a clean head that ends the drop", fault_ded(1));
  endtask

  // Every input VC drops a clean head with route 6 or 7 from an idle VC and from a drop, with its whole packet
  task automatic bad_routes();
    logic [31:0] expected;
    $display("Clean heads with route values 6 and 7 on every input VC, on an idle VC and in a drop");
    expected = '0;
    /*verilator unroll_disable*/
    for (int p = 0; p < NUM_PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int v = 0; v < NUM_VC; v++) begin
        build_packet(v, 6 + (p + v) % 2, 3, stamp_ahead(500), 1'b0, 1'b0);
        build_packet(v, 3, 1, stamp_ahead(500), 1'b0, 1'b0);
        flip_bits(3, 118, 20);
        build_packet(v, 7 - (p + v) % 2, 4, stamp_ahead(500), 1'b0, 1'b0);
        drop_packet_entries();
        push_packet(p, v);
        queue_packet(p, v, 3, 2, stamp_ahead(500));
      end
      expected |= fault_ded(p) | fault_pkt(p);
    end
    wait_drain(800, "route values 6 and 7 on every input VC");
    expect_fault(expected, "route values 6 and 7 on every input VC");
  endtask

  // True while a source queue holds a flit that the switch must drop
  function automatic bit holds_dropped(int port, int vc);
    /*verilator unroll_disable*/
    for (int k = 0; k < source_queue[port][vc].size(); k++)
      if (!source_queue[port][vc].at(k).deliver)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic busy_damage();
    $display("Double errors in a head and a body flit on input 1 VC 0, every input VC streaming to its own output VC");
    /*verilator unroll_disable*/
    for (int p = 0; p < NUM_PORTS; p++)
      for (int v = 0; v < NUM_VC; v++)
        start_stream(p, v, (p + v) % NUM_PORTS, 4);
    wait_cycles(60);

    // Expect the first packet dropped and the second to end at its flit with the error
    build_packet(0, 3, 6, stamp_ahead(300), 1'b1, 1'b0);
    flip_bits(0, 5, 40);
    drop_packet_entries();
    build_packet(0, 3, 6, stamp_ahead(300), 1'b1, 1'b0);
    flip_bits(9, 118, 33);
    packet[9].tail = 1'b1;
    packet[10].deliver = 1'b0;
    packet[11].deliver = 1'b0;
    push_packet(1, 0);
    while (holds_dropped(1, 0))
      @(negedge clk);
    wait_cycles(40);
    stop_streams();
    $display("  damaged packets sent by cycle %0d, streams stopped", cycle);
    wait_drain(1500, "double errors in mid-traffic");
    expect_fault(fault_ded(1), "double errors in mid-traffic");
    check_counts("double errors in mid-traffic");
    ahb_sync();

    $display("Lost heads on inputs 2 and 5 in the same cycle");
    build_packet(0, 3, 3, stamp_ahead(500), 1'b1, 1'b0);
    flip_bits(0, 5, 40);
    drop_packet_entries();
    push_packet(2, 0);
    build_packet(0, 3, 3, stamp_ahead(500), 1'b1, 1'b0);
    flip_bits(0, 6, 41);
    drop_packet_entries();
    push_packet(5, 0);
    queue_packet(2, 0, 3, 2, stamp_ahead(500));
    queue_packet(5, 0, 3, 2, stamp_ahead(500));
    wait_drain(400, "lost heads on two inputs");
    expect_fault(fault_ded(2) | fault_ded(5), "lost heads on two inputs");
    check_counts("secded");
  endtask

  task automatic run_secded();
    string names [16];
    int lengths [16];
    int flits [16];
    int bit_a [16];
    int bit_b [16];
    int route_bit;
    int other_bit;
    route_bit = 54 + 3 * int'(node_id);
    other_bit = 54 + 3 * ((int'(node_id) + 5) % 16);
    names = '{"head bit of a head", "head bit of a body flit", "tail bit of a tail", "tail bit of a body flit",
              "head bit of a one-flit packet", "route bit of this switch", "high route bit of this switch",
              "route bit of another switch", "stamp bit", "payload bit of a body flit", "check bit 3",
              "overall parity bit", "two payload bits of a head", "two check bits", "payload and parity bit of a tail",
              "two route bits of a head"};
    lengths = '{3, 3, 3, 4, 1, 2, 2, 1, 2, 3, 1, 2, 3, 1, 3, 2};
    flits = '{0, 1, 2, 1, 0, 0, 0, 0, 0, 1, 0, 1, 0, 0, 2, 0};
    bit_a = '{119, 119, 118, 118, 119, route_bit, route_bit + 2, other_bit, 110, 10, 123, 127, 5, 120, 77, route_bit + 1};
    bit_b = '{-1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, 40, 125, 127, route_bit + 2};

    $display("Checking the encoder against the model's code vectors");
    /*verilator unroll_disable*/
    for (int k = 0; k < 16; k++)
      code_vectors[k] = '1;
    $readmemh("tests/cases/secded_vectors.hex", code_vectors);
    /*verilator unroll_disable*/
    for (int k = 0; k < 16; k++)
      if (code_vectors[k] === '1 || code_vectors[k][119:0] === '0 || check_bits(code_vectors[k][119:0]) !== code_vectors[k][127:120])
        fail($sformatf("code vector %0d missing or not matched by the bench encoder", k));

    containment_cases();

    $display("Single and double errors, input 1 to output 3 on VC 1");
    /*verilator unroll_disable*/
    for (int k = 0; k < 16; k++) begin
      // Output 3 is 011 in the route field, so its two upper bits flipped read as output 5, which must go unused
      if (k == 15) begin
        build_packet(1, 5, lengths[k], stamp_ahead(500), 1'b1, 1'b0);
        packet[0].flit[route_bit +: 3] = 3'd3;
        packet[0].flit[127:120] = check_bits(packet[0].flit[119:0]);
      end else
        build_packet(1, 3, lengths[k], stamp_ahead(500), 1'b1, 1'b0);
      flip_bits(flits[k], bit_a[k], bit_b[k]);
      if (bit_b[k] >= 0 && flits[k] == 0)
        drop_packet_entries();
      if (k == 2)
        build_packet(1, 3, 2, stamp_ahead(500), 1'b1, 1'b0);
      secded_case(names[k], bit_b[k] < 0 ? fault_sec(1) : fault_ded(1));
    end

    route_bit_errors();
    stamp_bit_errors();

    $display("Errors on two inputs at once");
    build_packet(2, 0, 2, stamp_ahead(500), 1'b1, 1'b0);
    flip_bits(1, 60, -1);
    push_packet(4, 2);
    build_packet(1, 3, 2, stamp_ahead(500), 1'b1, 1'b0);
    flip_bits(0, 30, 31);
    drop_packet_entries();
    secded_case("SEC on input 4 and DED on input 1", fault_sec(4) | fault_ded(1));

    drop_rows();
    bad_routes();
    busy_damage();
  endtask

  // Protocol faults
  task automatic run_protocol();
    real since;
    real irq_limit;
    int queued_before;
    entry_t extra;
    irq_limit = 8.0 * clk_period + 4.0 * HCLK_PERIOD + 2.0 * clk_period + HCLK_PERIOD;

    reg_write(REG_IRQ_EN, FAULT_MASK);
    ahb_sync();

    $display("VC tags %0d to 7 on input 0", NUM_VC);
    queue_packet(0, 0, 2, 3, stamp_ahead(500));
    wait_drain(400, "before bad tags");
    /*verilator unroll_disable*/
    for (int tag = NUM_VC; tag < 8; tag++) begin
      build_packet(0, 2, 1, stamp_ahead(500), 1'b0, 1'b0);
      packet[tag - NUM_VC].tag = 3'(tag);
      packet[tag - NUM_VC].deliver = 1'b0;
    end
    push_packet(0, 0);
    wait_sent(0);
    since = last_rx_ns[0];
    expect_irq(1'b1, since, irq_limit, "LINK fault with the bus idle");
    queue_packet(0, 0, 2, 2, stamp_ahead(500));
    wait_drain(400, "bad tags");
    expect_fault(fault_link(0), "bad VC tags");
    expect_irq(1'b0, last_done_ns, 5.0 * HCLK_PERIOD + 2.0 * clk_period, "FAULT cleared");

    $display("Flit sent without credit on input 3 while output 2 VC 1 holds its credits");
    sink_mode[2][1] = SINK_HOLD;
    clear_logs();
    /*verilator unroll_disable*/
    for (int k = 0; k < 2 * DEPTH / 8 + 2; k++)
      queue_packet(3, 1, 2, 8, stamp_ahead(500));
    wait_cycles(250);
    if (source_credit[3][1] != 0 || source_queue[3][1].size() == 0)
      fail($sformatf("input 3 VC 1 did not fill: %0d credits left, %0d flits queued", source_credit[3][1], source_queue[3][1].size()));
    if (count_vc(2, 1) != DEPTH)
      fail($sformatf("output 2 VC 1 sent %0d flits on %0d credits", count_vc(2, 1), DEPTH));
    build_packet(1, 2, 3, stamp_ahead(500), 1'b0, 1'b0);
    extra = packet[1];
    packet.delete();
    extra.nocredit = 1'b1;
    extra.deliver = 1'b0;
    queued_before = source_queue[3][1].size();
    source_queue[3][1].push_front(extra);
    while (source_queue[3][1].size() > queued_before)
      @(negedge clk);
    wait_cycles(1);
    since = last_rx_ns[3];
    expect_irq(1'b1, since, irq_limit, "LINK fault on a full buffer");
    wait_cycles(20);
    release_sink(2, 1);
    wait_drain(1000, "no credit");
    expect_fault(fault_link(3), "flit without credit");

    $display("Route values 6 and 7 on input 4");
    queue_packet(4, 2, 1, 3, stamp_ahead(500));
    build_packet(2, 6, 4, stamp_ahead(500), 1'b0, 1'b0);
    drop_packet_entries();
    push_packet(4, 2);
    build_packet(2, 7, 1, stamp_ahead(500), 1'b0, 1'b0);
    drop_packet_entries();
    push_packet(4, 2);
    queue_packet(4, 2, 1, 3, stamp_ahead(500));
    wait_drain(400, "bad routes");
    expect_fault(fault_pkt(4), "route 6 and 7");

    $display("Framing faults on input 5 VC %0d", NUM_VC - 1);
    build_packet(NUM_VC - 1, 0, 4, stamp_ahead(500), 1'b1, 1'b0);
    build_packet(NUM_VC - 1, 0, 1, stamp_ahead(500), 1'b0, 1'b0);
    extra = packet.pop_back();
    extra.deliver = 1'b0;
    packet.insert(2, extra);
    push_packet(5, NUM_VC - 1);
    build_packet(NUM_VC - 1, 0, 3, stamp_ahead(500), 1'b0, 1'b0);
    drop_packet_entries();
    void'(packet.pop_front());
    push_packet(5, NUM_VC - 1);
    queue_packet(5, NUM_VC - 1, 0, 2, stamp_ahead(500));
    wait_drain(400, "framing");
    expect_fault(fault_pkt(5), "head inside a packet, body and tail outside one");

    $display("Credit overflow on output 5 VC 2");
    extra_credit[5][2] = 1'b1;
    wait_cycles(2);
    since = $realtime;
    expect_irq(1'b1, since, irq_limit, "CREDIT fault");
    sink_mode[5][2] = SINK_HOLD;
    clear_logs();
    /*verilator unroll_disable*/
    for (int k = 0; k < DEPTH / 8 + 1; k++)
      queue_packet(1, 2, 5, 8, stamp_ahead(500));
    wait_cycles(150);
    if (count_vc(5, 2) != DEPTH)
      fail($sformatf("output 5 VC 2 sent %0d flits after an ignored credit, expected %0d", count_vc(5, 2), DEPTH));
    release_sink(5, 2);
    wait_drain(1000, "credit overflow");
    expect_fault(fault_credit(5), "credit overflow");
    route_bit_errors();
    check_counts("protocol");
  endtask

  // Random traffic on every input VC, with late credits on some output VCs
  task automatic run_mixed();
    $display("Streaming every input VC to random outputs in three phases, some output VCs returning credits late");
    sink_slow_min = 2;
    sink_slow_max = 40;
    /*verilator unroll_disable*/
    for (int phase = 0; phase < 3; phase++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < NUM_PORTS; p++)
        for (int v = 0; v < NUM_VC; v++) begin
          stream_on[p][v] = 1'b0;
          if (rand_range(0, 2) != 0)
            start_stream(p, v, rand_range(0, NUM_PORTS - 1), rand32()[0] ? -rand_range(1, 12) : 0);
          sink_mode[p][v] = (rand_range(0, 3) == 0) ? SINK_SLOW : SINK_PROMPT;
        end
      wait_cycles(250);
      $display("  phase %0d done at cycle %0d, %0d flits sent on output 0", phase, cycle, bench_tx_count[0]);
    end
    stop_streams();
    drop_unstarted();
    /*verilator unroll_disable*/
    for (int o = 0; o < NUM_PORTS; o++)
      for (int v = 0; v < NUM_VC; v++)
        release_sink(o, v);
    wait_drain(3000, "mixed");
    check_counts("mixed");
    reg_expect(REG_FAULT, 32'h0, "FAULT after mixed");
  endtask

  // Core reset alone, in mid-traffic
  task automatic run_core_reset();
    int index;
    entry_t rest [$];

    $display("Writing registers and starting traffic");
    reg_write(rate_address(0, 1), 32'd200);
    reg_write(REG_IRQ_EN, 32'h5);
    reg_write(tx_count_address(2), 32'h1234);
    ahb_sync();
    start_stream(0, 0, 4, 0);
    start_stream(2, 2, 5, 0);
    start_stream(4, NUM_VC - 1, 1, 0);
    build_packet(1, 2, 6, stamp_ahead(500), 1'b0, 1'b0);
    while (packet.size() > 2)
      void'(packet.pop_back());
    push_packet(5, 1);
    wait_cycles(150);

    $display("Core reset of 16 cycles, with a write in its data phase, a flit in its last cycle and a credit after it");
    probe_flit[1] = make_flit(1'b1, 1'b1, stamp_ahead(500), make_route(2));
    probe_in_reset[1] = 1'b1;
    credit_probe[3][1] = 1'b1;
    ahb_clear_results();
    index = ahb_push(AHB_TRANSFER, 1'b1, rate_address(0, 2), 3'd2, 32'd77, CHECK_NONE, 32'h0, 0, "write across reset");
    while (ahb_state != STATE_DATA)
      @(negedge clk);
    stop_streams();
    reset_left = 16;
    while (in_reset_count < 3)
      @(negedge clk);
    build_packet(0, 4, 1, stamp_ahead(500), 1'b1, 1'b1);
    push_packet(0, 0);
    start_stream(0, 0, 4, 0);
    start_stream(2, 2, 5, 0);
    start_stream(4, NUM_VC - 1, 1, 0);
    ahb_sync();
    while (in_reset_count > 0 || !rst_next)
      @(negedge clk);
    $display("  write overlapping the reset ended with %s", ahb_results[index].error ? "ERROR" : "OKAY");
    if (!first_cycle_sent[0])
      fail("no flit was sent in the first cycle after reset");
    queue_packet(5, 1, 2, 3, stamp_ahead(500));
    ahb_delay(8);
    reg_expect(rate_address(0, 1), 32'd64, "RATE after reset");
    reg_expect(rate_address(0, 2), 32'd64, "RATE written across reset");
    reg_expect(REG_IRQ_EN, 32'h0, "IRQ_EN after reset");
    ahb_sync();
    wait_cycles(150);
    stop_streams();
    wait_drain(3000, "first reset");
    expect_fault(fault_credit(3), "credit in the first cycle after reset");
    check_counts("after reset");
    /*verilator unroll_disable*/
    for (int o = 0; o < NUM_PORTS; o++)
      for (int c = 0; c < NUM_CLASSES; c++)
        reg_expect(rate_address(o, c), 32'(rate_reset(c)), "RATE after reset");
    ahb_sync();

    $display("Core reset with a transfer in it");
    start_stream(0, 0, 4, 0);
    start_stream(5, 2, 3, 0);
    wait_cycles(100);
    ahb_step(AHB_IN_CORE_RESET, "wait for the core reset");
    expect_error(1'b0, REG_ID, 3'd2, "read during the core reset");
    reset_left = 16;
    ahb_sync();
    stop_streams();
    wait_drain(3000, "second reset");

    $display("Core reset with a transfer in the first hclk cycle after it");
    start_stream(3, 1, 2, 0);
    wait_cycles(100);
    ahb_step(AHB_AFTER_CORE_RESET, "wait for the end of the core reset");
    expect_error(1'b1, REG_IRQ_EN, 3'd2, "write in the first hclk cycle after the core reset");
    ahb_delay(8);
    reg_expect(REG_ID, ID_VALUE, "ID after the ERROR window");
    reg_expect(REG_IRQ_EN, 32'h0, "IRQ_EN after a failed write");
    reset_left = 16;
    ahb_sync();
    stop_streams();
    wait_drain(3000, "third reset");
    check_counts("after third reset");
    reg_expect(REG_FAULT, 32'h0, "FAULT after third reset");
    ahb_sync();

    // The rest of the dropped packet arrives after the reset, when its flits are outside a packet
    $display("Core reset in a drop on input 2 VC 0, lost head on input 3 in the first cycle after it");
    build_packet(0, 4, 12, stamp_ahead(500), 1'b0, 1'b0);
    flip_bits(0, 5, 40);
    drop_packet_entries();
    /*verilator unroll_disable*/
    for (int k = 6; k < 12; k++)
      rest.push_back(packet[k]);
    while (packet.size() > 6)
      void'(packet.pop_back());
    push_packet(2, 0);
    wait_sent(2);
    wait_cycles(10);
    first_cycle_sent[2] = 1'b0;
    first_cycle_sent[3] = 1'b0;
    reset_left = 16;
    while (in_reset_count < 3)
      @(negedge clk);
    packet = rest;
    queue_packet(2, 0, 4, 3, stamp_ahead(500));
    build_packet(1, 2, 3, stamp_ahead(500), 1'b0, 1'b0);
    flip_bits(0, 5, 40);
    drop_packet_entries();
    push_packet(3, 1);
    queue_packet(3, 1, 2, 2, stamp_ahead(500));
    while (in_reset_count > 0 || !rst_next)
      @(negedge clk);
    if (!first_cycle_sent[2] || !first_cycle_sent[3])
      fail("the rest of the dropped packet or the lost head was not sent in the first cycle after the reset");
    ahb_delay(8);
    wait_drain(1000, "fourth reset");
    expect_fault(fault_pkt(2) | fault_ded(3), "drop ended by the reset, lost head in the first cycle after it");
    check_counts("after fourth reset");
  endtask

  // AHB reset alone, in mid-transfer

  // Check a counter read against the bench's tx log, base written at [write_addr, write_done]
  function automatic bit count_fits(int o, logic [31:0] value, logic [31:0] base, int unsigned write_addr,
                                    int unsigned write_done, int unsigned read_addr, int unsigned read_done);
    int unsigned low;
    int unsigned high;
    low = count_tx(o, write_done + 4, read_addr - 4);
    high = count_tx(o, write_addr - 4, read_done + 4);
    return (value - base) >= low && (value - base) <= high;
  endfunction

  task automatic run_ahb_reset();
    int data_cycles [6];
    bit odd [6];
    logic [31:0] base4;
    logic [31:0] base5;
    logic [31:0] base5_new;
    int w5;
    int w4;
    int x;
    int r4;
    int r5;
    ahb_result_t result;
    ahb_result_t read4;
    ahb_result_t read5;
    string parity;
    string outcome;
    real stated_period;
    stated_period = clk_period;
    data_cycles = '{-1, 0, 1, 3, 5, 8};
    odd = '{1, 1, 1, 0, 1, 1};

    $display("Streaming to outputs 4 and 5 so that TX_COUNT moves");
    reg_write(rate_address(3, 1), 32'h155);
    ahb_sync();
    start_stream(0, 0, 4, 0);
    start_stream(1, 1, 5, 0);
    wait_cycles(50);

    // Repeat the AHB resets with clk slower than hclk
    // At the stated clocks the core takes a crossed write within 3 hclk cycles, before the bus can change
    // ahb_hwdata, so held write data that followed the bus through the AHB reset would go unseen. The
    // second pass runs clk at 3.7 hclk periods, a ratio that is not a whole number, so the edges meet at a
    // new phase in each case.
    /*verilator unroll_disable*/
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        @(negedge clk);
        clk_period = 3.7 * HCLK_PERIOD;
        wait_cycles(4);
        $display("AHB resets again with clk at %0.3f ns, %0.1f hclk periods", clk_period, clk_period / HCLK_PERIOD);
      end

      /*verilator unroll_disable*/
      for (int k = 0; k < 6; k++) begin
        base4 = 32'h1000_0000 * (k + 1) + 32'h0004_0000 * pass;
        base5 = 32'h0100_0000 * (k + 1) + 32'h0004_0000 * pass;
        base5_new = 32'h0800_0000 + 32'h0010_0000 * k + 32'h0004_0000 * pass;
        ahb_clear_results();
        w5 = ahb_push(AHB_TRANSFER, 1'b1, tx_count_address(5), 3'd2, base5, CHECK_OKAY, 32'h0, 0, "TX_COUNT 5 base");
        if ((ahb_transfers + 2) % 2 != (odd[k] ? 1 : 0))
          reg_expect(REG_ID, ID_VALUE, "ID between transfers");
        w4 = ahb_push(AHB_TRANSFER, 1'b1, tx_count_address(4), 3'd2, base4, CHECK_OKAY, 32'h0, 0, "TX_COUNT 4 base");
        ahb_delay(20);
        if (data_cycles[k] < 0)
          x = ahb_push(AHB_RESET_IDLE, 1'b0, 12'h0, 3'd0, 32'h0, CHECK_NONE, 32'h0, 0, "AHB reset while idle");
        else
          x = ahb_push(AHB_RESET_WRITE, 1'b1, tx_count_address(5), 3'd2, base5_new, CHECK_NONE, 32'h0, data_cycles[k],
                       "AHB reset in a write");
        r4 = ahb_push(AHB_TRANSFER, 1'b0, tx_count_address(4), 3'd2, 32'h0, CHECK_OKAY, 32'h0, 0,
                      "first transfer after the AHB reset");
        r5 = reg_read(tx_count_address(5));
        reg_expect(rate_address(3, 1), 32'h155, "RATE untouched by the AHB reset");
        ahb_sync();

        result = ahb_results[x];
        read4 = ahb_results[r4];
        read5 = ahb_results[r5];
        parity = odd[k] ? "odd" : "even";
        outcome = !result.completed ? "open" : result.error ? "ended with ERROR" : "completed";
        if (data_cycles[k] < 0)
          $display("AHB reset with the bus idle after an %s number of transfers", parity);
        else
          $display("AHB reset %0d cycles into a write, after an %s number of transfers, write %s", data_cycles[k],
                   parity, outcome);
        if (!count_fits(4, read4.data, base4, ahb_results[w4].addr_cycle, ahb_results[w4].done_cycle,
                        read4.addr_cycle, read4.done_cycle))
          fail($sformatf("TX_COUNT 4 read %08h after the AHB reset: an earlier write repeated or counts were lost (base %08h, %0d to %0d flits since)",
                         read4.data, base4, count_tx(4, ahb_results[w4].done_cycle + 4, read4.addr_cycle - 4),
                         count_tx(4, ahb_results[w4].addr_cycle - 4, read4.done_cycle + 4)));
        if (data_cycles[k] < 0 || (result.completed && result.error)) begin
          if (!count_fits(5, read5.data, base5, ahb_results[w5].addr_cycle, ahb_results[w5].done_cycle,
                          read5.addr_cycle, read5.done_cycle))
            fail($sformatf("TX_COUNT 5 read %08h, a write that the bus did not complete took place", read5.data));
        end else if (result.completed) begin
          if (!count_fits(5, read5.data, base5_new, result.addr_cycle, result.done_cycle, read5.addr_cycle, read5.done_cycle))
            fail($sformatf("TX_COUNT 5 read %08h after a completed write of %08h", read5.data, base5_new));
        end else begin
          // The interrupted write may take place once, within a few cycles of its address phase, or not at all
          if (count_fits(5, read5.data, base5_new, result.addr_cycle, result.addr_cycle + 12, read5.addr_cycle, read5.done_cycle))
            $display("  interrupted write took place once");
          else if (count_fits(5, read5.data, base5, ahb_results[w5].addr_cycle, ahb_results[w5].done_cycle,
                              read5.addr_cycle, read5.done_cycle))
            $display("  interrupted write was dropped");
          else
            fail($sformatf("TX_COUNT 5 read %08h: the interrupted write of %08h took place late, twice or with other data",
                           read5.data, base5_new));
        end
      end
    end

    // Restore the stated clk
    @(negedge clk);
    clk_period = stated_period;
    wait_cycles(4);

    stop_streams();
    wait_drain(3000, "AHB resets");

    /*verilator unroll_disable*/
    for (int k = 0; k < 2; k++) begin
      logic [31:0] value;
      value = (k == 0) ? 32'h1A5 : 32'h0C3;
      ahb_sync();
      if ((ahb_transfers + 1) % 2 != (k == 0 ? 1 : 0))
        reg_expect(REG_ID, ID_VALUE, "ID between transfers");
      reg_write(rate_address(2, 3), value);
      ahb_delay(10);
      ahb_step(AHB_AFTER_CORE_RESET, "wait for the end of the core reset");
      expect_error(1'b1, rate_address(2, 3), 3'd2, "write in the first hclk cycle after the core reset");
      ahb_delay(10);
      /*verilator unroll_disable*/
      for (int o = 0; o < NUM_PORTS; o++)
        for (int c = 0; c < NUM_CLASSES; c++)
          reg_expect(rate_address(o, c), 32'(rate_reset(c)), "RATE after a short core reset");
      // Reset once the master waits for the end of the core reset, so the RATE write is the last transfer
      while (ahb_requests.size() > 2 + NUM_PORTS * NUM_CLASSES)
        @(negedge clk);
      parity = (k == 0) ? "odd" : "even";
      $display("Core reset alone after an %s number of transfers, the last a RATE write", parity);
      reset_left = 16;
      ahb_sync();
    end
    reg_write(rate_address(2, 3), 32'h111);
    reg_expect(rate_address(2, 3), 32'h111, "RATE written after the resets");
  endtask

  // Register map
  task automatic run_registers();
    logic [11:0] unmapped [14];
    real since;
    real irq_limit;
    real follow_limit;
    irq_limit = 8.0 * clk_period + 4.0 * HCLK_PERIOD + 2.0 * clk_period + HCLK_PERIOD;
    follow_limit = 5.0 * HCLK_PERIOD + 2.0 * clk_period;
    unmapped = '{12'h010, 12'h014, 12'h03C, 12'h0A0, 12'h0FC, 12'h118, 12'h11C, 12'h138,
                 12'h13C, 12'h140, 12'h440, 12'h840, 12'hC08, 12'hFFC};

    $display("Reset values");
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CONFIG, {20'h0, 4'(NUM_VC), 4'h0, node_id}, "CONFIG");
    reg_expect(REG_FAULT, 32'h0, "FAULT");
    reg_expect(REG_IRQ_EN, 32'h0, "IRQ_EN");
    /*verilator unroll_disable*/
    for (int o = 0; o < NUM_PORTS; o++)
      for (int c = 0; c < NUM_CLASSES; c++)
        reg_expect(rate_address(o, c), 32'(rate_reset(c)), $sformatf("RATE %0d %0d", o, c));
    /*verilator unroll_disable*/
    for (int n = 0; n < NUM_PORTS; n++) begin
      reg_expect(tx_count_address(n), 32'h0, "TX_COUNT");
      reg_expect(rx_count_address(n), 32'h0, "RX_COUNT");
    end
    ahb_sync();

    $display("Access types and unused bits");
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_CONFIG, 32'hFFFF_FFFF);
    reg_expect(REG_CONFIG, {20'h0, 4'(NUM_VC), 4'h0, node_id}, "CONFIG after a write");
    reg_write(REG_IRQ_EN, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_EN, FAULT_MASK, "IRQ_EN all ones");
    reg_write(REG_IRQ_EN, 32'hA5A5_A5A5);
    reg_expect(REG_IRQ_EN, 32'hA5A5_A5A5 & FAULT_MASK, "IRQ_EN pattern");
    reg_write(REG_IRQ_EN, 32'h0);
    /*verilator unroll_disable*/
    for (int o = 0; o < NUM_PORTS; o++)
      for (int c = 0; c < NUM_CLASSES; c++)
        reg_write(rate_address(o, c), 32'hFFFF_FE00 | 32'((o * 4 + c) * 17 + 5));
    /*verilator unroll_disable*/
    for (int o = 0; o < NUM_PORTS; o++)
      for (int c = 0; c < NUM_CLASSES; c++)
        reg_expect(rate_address(o, c), 32'((o * 4 + c) * 17 + 5), "RATE pattern");
    reg_write(rate_address(3, 2), 32'h1FF);
    reg_expect(rate_address(3, 2), 32'h1FF, "RATE at 511");
    /*verilator unroll_disable*/
    for (int n = 0; n < NUM_PORTS; n++) begin
      reg_write(tx_count_address(n), 32'hDEAD_0000 + 32'(n));
      reg_write(rx_count_address(n), 32'hBEEF_0000 + 32'(n));
    end
    /*verilator unroll_disable*/
    for (int n = 0; n < NUM_PORTS; n++) begin
      reg_expect(tx_count_address(n), 32'hDEAD_0000 + 32'(n), "TX_COUNT written");
      reg_expect(rx_count_address(n), 32'hBEEF_0000 + 32'(n), "RX_COUNT written");
      reg_write(tx_count_address(n), 32'h0);
      reg_write(rx_count_address(n), 32'h0);
    end
    /*verilator unroll_disable*/
    for (int o = 0; o < NUM_PORTS; o++)
      for (int c = 0; c < NUM_CLASSES; c++)
        reg_write(rate_address(o, c), 32'(rate_reset(c)));
    ahb_sync();

    $display("Unmapped addresses, sizes and alignment");
    reg_write(REG_IRQ_EN, 32'h0000_0005);
    /*verilator unroll_disable*/
    foreach (unmapped[k]) begin
      expect_error(1'b0, unmapped[k], 3'd2, "unmapped");
      expect_error(1'b1, unmapped[k], 3'd2, "unmapped");
    end
    /*verilator unroll_disable*/
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_error(1'b0, REG_IRQ_EN, 3'(size), "wrong size");
        expect_error(1'b1, REG_IRQ_EN, 3'(size), "wrong size");
      end
    expect_error(1'b1, 12'h00D, 3'd2, "unaligned");
    expect_error(1'b1, 12'h042, 3'd2, "unaligned");
    expect_error(1'b0, 12'h103, 3'd2, "unaligned");
    reg_expect(REG_IRQ_EN, 32'h0000_0005, "IRQ_EN after failed writes");
    reg_expect(rate_address(0, 0), 32'd96, "RATE after writes to aliases");
    reg_expect(tx_count_address(4), 32'h0, "TX_COUNT after writes to aliases");

    $display("IDLE and BUSY transfers");
    ahb_step(AHB_IDLE_BUSY, "IDLE and BUSY");
    reg_expect(REG_IRQ_EN, 32'h0000_0005, "IRQ_EN after IDLE and BUSY");
    ahb_sync();

    $display("Counters");
    /*verilator unroll_disable*/
    for (int k = 0; k < 10; k++)
      queue_packet(0, 0, 1, 5, stamp_ahead(300));
    queue_packet(2, 2, 4, 2, stamp_ahead(300));
    wait_drain(1000, "counters");
    check_counts("counters");
    reg_write(tx_count_address(2), 32'hFFFF_FFFE);
    reg_write(rx_count_address(4), 32'hFFFF_FFFF);
    ahb_sync();
    queue_packet(4, 1, 2, 3, stamp_ahead(300));
    wait_drain(400, "counter wrap");
    reg_expect(tx_count_address(2), 32'h1, "TX_COUNT wrapped");
    reg_expect(rx_count_address(4), 32'h2, "RX_COUNT wrapped");

    $display("FAULT, W1C and ahb_irq with the bus idle");
    reg_write(REG_IRQ_EN, fault_link(2));
    ahb_sync();
    build_packet(0, 4, 1, stamp_ahead(300), 1'b0, 1'b0);
    packet[0].tag = 3'd5;
    packet[0].deliver = 1'b0;
    push_packet(2, 0);
    wait_sent(2);
    since = last_rx_ns[2];
    expect_irq(1'b1, since, irq_limit, "LINK fault of input 2");
    build_packet(NUM_VC - 1, 1, 3, stamp_ahead(300), 1'b0, 1'b0);
    drop_packet_entries();
    void'(packet.pop_front());
    void'(packet.pop_back());
    push_packet(3, NUM_VC - 1);
    wait_drain(400, "lone body flit");
    extra_credit[1][0] = 1'b1;
    wait_cycles(40);
    reg_expect(REG_FAULT, fault_link(2) | fault_pkt(3) | fault_credit(1), "FAULT with three faults");
    reg_write(REG_FAULT, 32'h0);
    reg_expect(REG_FAULT, fault_link(2) | fault_pkt(3) | fault_credit(1), "FAULT after writing 0");
    ahb_sync();
    if (ahb_irq !== 1'b1)
      fail("ahb_irq fell without a W1C");
    reg_write(REG_FAULT, fault_link(2));
    ahb_sync();
    since = last_done_ns;
    expect_irq(1'b0, since, follow_limit, "LINK bit cleared");
    reg_expect(REG_FAULT, fault_pkt(3) | fault_credit(1), "FAULT after W1C of one bit");
    reg_write(REG_IRQ_EN, fault_link(2) | fault_pkt(3));
    ahb_sync();
    since = last_done_ns;
    expect_irq(1'b1, since, follow_limit, "PKT bit enabled");
    reg_write(REG_IRQ_EN, 32'h0);
    ahb_sync();
    since = last_done_ns;
    expect_irq(1'b0, since, follow_limit, "interrupt disabled");
    reg_write(REG_FAULT, 32'hFFFF_FFFF);
    reg_expect(REG_FAULT, 32'h0, "FAULT after W1C of all bits");

    // TX_COUNT 2 and RX_COUNT 4 were moved off the bench counts by the wrap test
    reg_expect(tx_count_address(0), 32'(bench_tx_count[0]), "TX_COUNT 0");
    reg_expect(tx_count_address(1), 32'(bench_tx_count[1]), "TX_COUNT 1");
    reg_expect(rx_count_address(0), 32'(bench_rx_written[0]), "RX_COUNT 0");
    reg_expect(rx_count_address(2), 32'(bench_rx_written[2]), "RX_COUNT 2");
    reg_expect(rx_count_address(3), 32'(bench_rx_written[3]), "RX_COUNT 3 with a dropped body flit");
  endtask

  // Top sequence
  initial begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      tx_log[p] = new;
      for (int v = 0; v < NUM_VC; v++) begin
        source_queue[p][v] = new;
        expect_queue[p][v] = new;
        owed[p][v] = new;
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      source_last_vc[p] = 0;
      source_hold[p] = 1'b0;
      source_half_rate[p] = 1'b0;
      probe_in_reset[p] = 1'b0;
      probe_flit[p] = '0;
      first_cycle_sent[p] = 1'b0;
      last_rx_ns[p] = 0.0;
      window_count[p] = 0;
      first_tx_cycle[p] = 32'hFFFF_FFFF;
      for (int v = 0; v < NUM_VC; v++) begin
        stream_on[p][v] = 1'b0;
        stream_out[p][v] = 0;
        stream_length[p][v] = 0;
        stream_fixed_stamp[p][v] = 1'b0;
        stream_stamp[p][v] = 16'h0;
        stream_singles_left[p][v] = 0;
        stream_exact_next[p][v] = 1'b0;
        sink_mode[p][v] = SINK_PROMPT;
        extra_credit[p][v] = 1'b0;
        credit_probe[p][v] = 1'b0;
      end
    end
    clear_network();
    build_check_masks();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    set_straps();
    $display("TRACE CFG test=%s node_id=%0d num_vc=%0d depth=%0d", test_name, node_id, NUM_VC, DEPTH);
    $display("Running %s, clk %0.5f ns, hclk %0.4f ns, node_id %0d", test_name, clk_period, HCLK_PERIOD, node_id);

    // Release both resets
    repeat (5) @(posedge hclk);
    ahb_hresetn <= 1'b1;
    repeat (2) @(posedge hclk);
    ahb_checks = 1'b1;
    while (reset_left > 0 || in_reset_count > 0 || !rst_next)
      @(negedge clk);

    // Start after the ERROR window that follows a core reset
    repeat (8) @(posedge hclk);
    @(negedge clk);
    $display("Resets released at cycle %0d", release_cycle);

    case (test_name)
      "workload", "idle", "partial", "order", "rates", "sparse", "secded", "protocol", "core_reset", "ahb_reset",
      "registers", "mixed": -> start_run;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  // One process per run, so that each compiles on its own
  event start_run;

  task automatic end_run();
    ahb_sync();
    wait_cycles(4);
    finish_run();
  endtask

  initial begin @(start_run); if (test_name == "workload") begin run_workload(); end_run(); end end
  initial begin @(start_run); if (test_name == "idle") begin run_idle(); end_run(); end end
  initial begin @(start_run); if (test_name == "partial") begin run_partial(); end_run(); end end
  initial begin @(start_run); if (test_name == "order") begin run_order(); end_run(); end end
  initial begin @(start_run); if (test_name == "rates") begin run_rates(); end_run(); end end
  initial begin @(start_run); if (test_name == "sparse") begin run_sparse(); end_run(); end end
  initial begin @(start_run); if (test_name == "secded") begin run_secded(); end_run(); end end
  initial begin @(start_run); if (test_name == "protocol") begin run_protocol(); end_run(); end end
  initial begin @(start_run); if (test_name == "core_reset") begin run_core_reset(); end_run(); end end
  initial begin @(start_run); if (test_name == "ahb_reset") begin run_ahb_reset(); end_run(); end end
  initial begin @(start_run); if (test_name == "registers") begin run_registers(); end_run(); end end
  initial begin @(start_run); if (test_name == "mixed") begin run_mixed(); end_run(); end end

  task automatic finish_run();
    $display("%s done at %0.1f ns, cycle %0d, %0d timed heads, largest latency %0d", test_name, $realtime, cycle,
             timed_heads, max_latency);
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog at %0.0f ns", WATCHDOG_NS));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
