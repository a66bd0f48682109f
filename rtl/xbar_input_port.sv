// Switch input port
module xbar_input_port
  import xbar_pkg::*;
#(
  parameter int NUM_VC = 4,
  parameter int PORT = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic reset_n,
  input  logic scan_en,
  input  logic rx_valid,
  input  logic [2:0] rx_vc,
  input  logic [FLIT_W-1:0] rx_flit,
  output logic [NUM_VC-1:0] rx_credit,
  input  logic [SLACK_W-1:0] time_base_q,
  input  logic [3:0] node_id_q,
  output logic [NUM_VC-1:0] st_valid,
  output logic [NUM_VC-1:0] st_head,
  output logic [NUM_VC-1:0] st_tail,
  output logic [NUM_VC*3-1:0] st_out,
  output logic [NUM_VC*SLACK_W-1:0] st_slack,
  input  logic [NUM_VC-1:0] pop,
  output logic xb_valid,
  output logic [2:0] xb_vc,
  output logic [FLIT_W-1:0] xb_flit,
  output logic fault_sec,
  output logic fault_ded,
  output logic fault_link,
  output logic fault_pkt,
  output logic rx_accept
);

  localparam int DEPTH = vc_depth(NUM_VC);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  typedef struct packed {
    logic head;
    logic tail;
    logic [2:0] out;
    logic [SLACK_W-1:0] slack;
  } entry_t;

  // Step a slack down by one, holding at the lowest value
  function automatic logic [SLACK_W-1:0] slack_step(input logic [SLACK_W-1:0] slack);
    if (slack == {1'b1, {(SLACK_W - 1){1'b0}}})
      return slack;
    return slack - 1'b1;
  endfunction

  // Subtract with a Kogge-Stone carry tree
  function automatic logic [SLACK_W-1:0] prefix_subtract(input logic [SLACK_W-1:0] minuend,
                                                         input logic [SLACK_W-1:0] subtrahend);
    logic [SLACK_W-1:0] propagate_bits;
    logic [SLACK_W-1:0] generate_bits;
    logic [SLACK_W-1:0] group_propagate;
    propagate_bits = minuend ^ ~subtrahend;
    generate_bits = minuend & ~subtrahend;
    generate_bits[0] = generate_bits[0] | propagate_bits[0];
    group_propagate = propagate_bits;
    for (int distance = 1; distance < SLACK_W; distance = distance * 2) begin
      for (int i = SLACK_W - 1; i >= distance; i--) begin
        generate_bits[i] = generate_bits[i] | (group_propagate[i] & generate_bits[i - distance]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - distance];
      end
    end
    return propagate_bits ^ {generate_bits[SLACK_W-2:0], 1'b1};
  endfunction

  // Map a data bit to its SEC-DED code position
  function automatic logic [6:0] code_position(input int index);
    int position;
    position = index + 3;
    for (int power = 4; power < 128; power = power * 2) begin
      if (position >= power)
        position++;
    end
    return 7'(position);
  endfunction

  // Advance an address around the region of its VC
  function automatic logic [6:0] next_address(input logic [6:0] address, input int vc);
    if (address == 7'(vc * DEPTH + DEPTH - 1))
      return 7'(vc * DEPTH);
    return address + 7'd1;
  endfunction

  logic region_enable;
  logic region_clock;

  logic rx_valid_q;
  logic [2:0] rx_vc_q;
  logic [FLIT_W-1:0] rx_flit_q;

  logic [COUNT_W-1:0] sram_count [NUM_VC];
  logic [6:0] write_pointer [NUM_VC];
  logic [6:0] read_pointer [NUM_VC];
  logic [NUM_VC-1:0] write_select;
  logic write_enable;
  logic [6:0] write_addr;

  logic [1:0] occupancy [NUM_VC];
  logic [NUM_VC-1:0] refill_ready;
  logic [NUM_VC-1:0] read_select;
  logic read_enable;
  logic [6:0] read_addr;
  logic [NUM_VC-1:0] read_inflight_q;

  logic [FLIT_W-1:0] read_data;
  logic [119:0] checked;
  logic [6:0] syndrome;
  logic single_error;
  logic double_error;
  logic arrive;
  logic [15:0] node_select;
  logic [2:0] raw_out;
  logic [2:0] route_out;
  logic [6:0] route_position [3];
  logic arrive_head;
  logic arrive_tail;
  logic [2:0] arrive_out;
  logic [SLACK_W-1:0] arrive_slack;
  entry_t arrival;
  logic route_bad;
  logic clean_head;
  logic clean_tail;
  logic [SLACK_W-1:0] raw_stamp;
  logic [SLACK_W-1:0] raw_slack;
  logic [SLACK_W-1:0] stamp_match;
  logic [SLACK_W-1:0] slack_flip;
  logic [SLACK_W-1:0] head_slack;
  logic [SLACK_W-1:0] body_slack;
  logic [2:0] body_out;
  logic open_packet;
  logic drop_packet;
  logic start_packet;
  logic end_packet;
  logic start_drop;
  logic end_drop;
  logic accept;
  logic packet_error;

  logic [NUM_VC-1:0] in_packet;
  logic [NUM_VC-1:0] dropping;
  logic [SLACK_W-1:0] packet_slack [NUM_VC];
  logic [2:0] packet_out [NUM_VC];

  logic [STAGE_DEPTH-1:0] slot_valid_nogate [NUM_VC];
  entry_t slot_nogate [NUM_VC][STAGE_DEPTH];
  logic [STAGE_DEPTH-1:0] slot_read_nogate [NUM_VC];
  logic [FLIT_W-1:0] stage_data [NUM_VC][STAGE_DEPTH];

  logic xb_valid_nogate;
  logic [2:0] xb_vc_nogate;
  logic [STAGE_DEPTH-1:0] xb_select_nogate [NUM_VC];
  logic [2:0] pop_vc;

  logic rx_accept_q;
  logic fault_link_q;
  logic fault_sec_q;
  logic fault_ded_q;
  logic fault_pkt_q;

  // Capture rx valid and VC
  always_ff @(posedge clk) begin
    rx_valid_q <= rst_n & rx_valid;
    rx_vc_q <= rx_vc;
  end

  // Capture flit bits
  always_ff @(posedge clk) begin
    if (rx_valid)
      rx_flit_q <= rx_flit;
  end

  // Gate the port region
  // An open packet keeps the region running so that its slack keeps falling between flits. The region
  // gate clocks only the staging status, which is in the allocation loop and takes its enables at D.
  // Every other bank of the port folds the region term into its own enable, so that each flop sits
  // behind one gate and the clock tree stays within its insertion budget.
  always_comb begin
    region_enable = ~reset_n | rx_valid_q | arrive | xb_valid_nogate;
    for (int v = 0; v < NUM_VC; v++) begin
      region_enable = region_enable | (sram_count[v] != '0) | slot_valid_nogate[v][0] | in_packet[v];
    end
  end

  xbar_clock_gate u_region_gate (
    .clk(clk),
    .enable(region_enable),
    .test_enable(scan_en),
    .gclk(region_clock)
  );

  // Check VC tag and buffer room
  always_comb begin
    write_addr = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      write_select[v] = rx_valid_q & (rx_vc_q == 3'(v)) & (sram_count[v] != COUNT_W'(DEPTH));
      write_addr = write_addr | (write_pointer[v] & {7{rx_vc_q == 3'(v)}});
    end
  end

  assign write_enable = |write_select;

  // Pick the emptiest staging to refill
  always_comb begin
    logic found;
    found = 1'b0;
    read_select = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      occupancy[v] = 2'(slot_valid_nogate[v][0]) + 2'(slot_valid_nogate[v][1])
                   + 2'(slot_valid_nogate[v][2]) + 2'(read_inflight_q[v]);
      refill_ready[v] = (sram_count[v] != '0) & (occupancy[v] != 2'd3);
    end
    for (int level = 0; level < STAGE_DEPTH; level++) begin
      for (int v = 0; v < NUM_VC; v++) begin
        if (!found && refill_ready[v] && occupancy[v] == 2'(level)) begin
          read_select[v] = 1'b1;
          found = 1'b1;
        end
      end
    end
  end

  assign read_enable = |read_select;

  // Drive the read address
  always_comb begin
    read_addr = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      read_addr = read_addr | (read_pointer[v] & {7{read_select[v]}});
    end
  end

  // Count and point per VC
  for (genvar v = 0; v < NUM_VC; v++) begin : g_sram_vc
    always_ff @(posedge clk) begin
      if (region_enable) begin
        if (!reset_n | write_select[v] | read_select[v]) begin
          sram_count[v] <= reset_n ? sram_count[v] + COUNT_W'(write_select[v]) - COUNT_W'(read_select[v]) : '0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (region_enable) begin
        if (!reset_n | write_select[v]) begin
          write_pointer[v] <= reset_n ? next_address(write_pointer[v], v) : 7'(v * DEPTH);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (region_enable) begin
        if (!reset_n | read_select[v]) begin
          read_pointer[v] <= reset_n ? next_address(read_pointer[v], v) : 7'(v * DEPTH);
        end
      end
    end
  end

  // Track the read and return its credit
  // The raw rst_n clears the credit from the second cycle in reset.
  always_ff @(posedge clk) begin
    if (region_enable) begin
      read_inflight_q <= read_select & {NUM_VC{rst_n & reset_n}};
    end
  end

  assign rx_credit = read_inflight_q;

  // Split flits across the macro pair
  xbar_sram_1r1w u_sram_low (
    .clk(clk),
    .test_enable(scan_en),
    .write_enable(write_enable),
    .write_addr(write_addr),
    .write_data(rx_flit_q[63:0]),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .read_data(read_data[63:0])
  );

  xbar_sram_1r1w u_sram_high (
    .clk(clk),
    .test_enable(scan_en),
    .write_enable(write_enable),
    .write_addr(write_addr),
    .write_data(rx_flit_q[127:64]),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .read_data(read_data[127:64])
  );

  // Correct the control bits
  xbar_secded_check u_check (
    .flit(read_data),
    .data(checked),
    .syndrome(syndrome),
    .single_error(single_error),
    .double_error(double_error)
  );

  assign arrive = |read_inflight_q;

  // Decode the route field
  always_comb begin
    node_select = '0;
    node_select[node_id_q] = 1'b1;
  end

  // Select the raw field and its code positions
  // The positions depend only on node_id_q, so the late syndrome meets one comparator instead of a
  // corrected 16:1 multiplexer.
  always_comb begin
    raw_out = '0;
    for (int b = 0; b < 3; b++) begin
      route_position[b] = '0;
    end
    for (int n = 0; n < 16; n++) begin
      raw_out = raw_out | (read_data[ROUTE_LSB + 3 * n +: 3] & {3{node_select[n]}});
      for (int b = 0; b < 3; b++) begin
        route_position[b] = route_position[b] | (code_position(ROUTE_LSB + 3 * n + b) & {7{node_select[n]}});
      end
    end
  end

  // Correct the selected field
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      route_out[b] = raw_out[b] ^ (single_error & (syndrome == route_position[b]));
    end
  end

  assign arrive_head = checked[HEAD_BIT];
  assign arrive_tail = checked[TAIL_BIT];
  assign route_bad = route_out[2] & route_out[1];

  // Trust the framing bits only without a double error
  assign clean_head = arrive_head & ~double_error;
  assign clean_tail = ~arrive_head & arrive_tail & ~double_error;

  // Take the slack from the stamp as read
  assign raw_stamp = read_data[STAMP_LSB +: SLACK_W];
  assign raw_slack = prefix_subtract(raw_stamp, time_base_q);

  always_comb begin
    for (int j = 0; j < SLACK_W; j++) begin
      stamp_match[j] = syndrome == code_position(STAMP_LSB + j);
    end
  end

  // Carry a corrected stamp bit into the slack
  // Correcting stamp bit j adds or takes 2^j. The carry terms depend only on the early raw slack,
  // so the late syndrome passes one AND-OR level instead of a second adder, and the parity comes last.
  always_comb begin
    for (int i = 0; i < SLACK_W; i++) begin
      slack_flip[i] = stamp_match[i];
      for (int j = 0; j < i; j++) begin
        if (raw_stamp[j])
          slack_flip[i] = slack_flip[i] | (stamp_match[j] & ((raw_slack & SLACK_W'((1 << i) - (1 << j))) == '0));
        else
          slack_flip[i] = slack_flip[i] | (stamp_match[j] & ((~raw_slack & SLACK_W'((1 << i) - (1 << j))) == '0));
      end
    end
  end

  assign head_slack = raw_slack ^ (slack_flip & {SLACK_W{single_error}});

  // Select the framing state of the arriving VC
  always_comb begin
    open_packet = |(in_packet & read_inflight_q);
    drop_packet = |(dropping & read_inflight_q);
    body_slack = '0;
    body_out = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      body_slack = body_slack | (slack_step(packet_slack[v]) & {SLACK_W{read_inflight_q[v]}});
      body_out = body_out | (packet_out[v] & {3{read_inflight_q[v]}});
    end
  end

  // Check framing and route
  // A double error may sit in the head or tail bit itself. Inside an open packet such a flit is sent as
  // the packet's last flit, so the output VC is freed, and the VC drops what follows. Outside one it is
  // dropped and starts a drop. A drop ends at the next clean head or clean tail.
  assign start_packet = arrive & clean_head & ~open_packet;
  assign end_packet = arrive & open_packet & clean_tail;
  assign start_drop = arrive & double_error;
  assign end_drop = arrive & drop_packet & clean_tail;
  assign accept = arrive & (open_packet ? ~clean_head : clean_head & ~route_bad);
  assign packet_error = arrive & ~double_error
                      & (open_packet ? arrive_head : (arrive_head ? route_bad : ~drop_packet));
  assign arrive_out = open_packet ? body_out : route_out;
  assign arrive_slack = open_packet ? body_slack : head_slack;
  assign arrival = '{head: ~open_packet, tail: arrive_tail | (open_packet & double_error), out: arrive_out,
                     slack: arrive_slack};

  // Update framing per VC
  for (genvar v = 0; v < NUM_VC; v++) begin : g_framing
    always_ff @(posedge clk) begin
      if (region_enable) begin
        if (!reset_n | read_inflight_q[v]) begin
          if (!reset_n) begin
            in_packet[v] <= 1'b0;
            dropping[v] <= 1'b0;
          end else if (start_packet) begin
            in_packet[v] <= ~arrive_tail & ~route_bad;
            dropping[v] <= ~arrive_tail & route_bad;
          end else if (start_drop) begin
            in_packet[v] <= 1'b0;
            dropping[v] <= 1'b1;
          end else if (end_packet | end_drop) begin
            in_packet[v] <= 1'b0;
            dropping[v] <= 1'b0;
          end
        end
      end
    end

    // Keep the slack and output of the open packet
    always_ff @(posedge clk) begin
      if (region_enable) begin
        if (!reset_n | in_packet[v] | read_inflight_q[v]) begin
          if (!reset_n)
            packet_slack[v] <= '0;
          else if (read_inflight_q[v] & start_packet)
            packet_slack[v] <= head_slack;
          else
            packet_slack[v] <= slack_step(packet_slack[v]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (region_enable) begin
        if (!reset_n | read_inflight_q[v]) begin
          packet_out[v] <= reset_n ? (start_packet ? route_out : packet_out[v]) : '0;
        end
      end
    end
  end

  // Update staging status per VC
  // These registers are in the allocation loop, so pop only steers the last multiplexer.
  for (genvar v = 0; v < NUM_VC; v++) begin : g_stage
    logic take;
    logic [STAGE_DEPTH-1:0] valid;
    logic [STAGE_DEPTH-1:0] read_slot;
    logic [STAGE_DEPTH-1:0] write_slot;
    logic [STAGE_DEPTH-1:0] valid_above;
    logic [STAGE_DEPTH-1:0] hold_valid;
    logic [STAGE_DEPTH-1:0] shift_valid;
    logic [STAGE_DEPTH-1:0] pick_arrival;
    logic [STAGE_DEPTH-1:0] pick_above;
    logic [STAGE_DEPTH-1:0] pick_same;
    entry_t aged [STAGE_DEPTH];
    entry_t aged_above [STAGE_DEPTH];
    entry_t next_entry [STAGE_DEPTH];

    assign take = accept & read_inflight_q[v];
    assign valid = slot_valid_nogate[v];
    assign read_slot = slot_read_nogate[v];

    // Age every slot
    always_comb begin
      for (int k = 0; k < STAGE_DEPTH; k++) begin
        aged[k] = slot_nogate[v][k];
        aged[k].slack = slack_step(slot_nogate[v][k].slack);
      end
    end

    assign aged_above[0] = aged[1];
    assign aged_above[1] = aged[2];
    assign aged_above[2] = aged[2];
    assign valid_above = {1'b0, valid[2:1]};

    // Count entries with and without a pop
    assign hold_valid = valid | ({valid[1:0], 1'b1} & {STAGE_DEPTH{take}});
    assign shift_valid = valid_above | (valid & {STAGE_DEPTH{take}});

    // Pick each slot from three sources
    // Pop only steers the picks, and the late arrival enters the last AND-OR level. Empty slots load
    // only real arrivals, so they never carry unknown read data.
    assign pick_arrival = (pop[v] ? ~valid_above : ~valid) & {STAGE_DEPTH{reset_n & read_inflight_q[v]}};
    assign pick_above = valid_above & {STAGE_DEPTH{reset_n & pop[v]}};
    assign pick_same = valid & {STAGE_DEPTH{reset_n & ~pop[v]}};

    always_comb begin
      for (int k = 0; k < STAGE_DEPTH; k++) begin
        next_entry[k] = (arrival & {$bits(entry_t){pick_arrival[k]}})
                      | (aged_above[k] & {$bits(entry_t){pick_above[k]}})
                      | (aged[k] & {$bits(entry_t){pick_same[k]}});
      end
    end

    // Update on every edge
    always_ff @(posedge region_clock) begin
      slot_valid_nogate[v] <= reset_n ? (pop[v] ? shift_valid : hold_valid) : '0;
      slot_read_nogate[v] <= reset_n ? (pop[v] ? {read_slot[1:0], read_slot[2]} : read_slot) : 3'b001;
      for (int k = 0; k < STAGE_DEPTH; k++) begin
        slot_nogate[v][k] <= next_entry[k];
      end
    end

    // Write the raw flit behind the last valid slot
    // A dropped flit is written too, into a free entry, to keep SEC-DED off the write enable.
    always_comb begin
      if (!valid[0])
        write_slot = read_slot;
      else if (!valid[1])
        write_slot = {read_slot[1:0], read_slot[2]};
      else
        write_slot = {read_slot[0], read_slot[2:1]};
    end

    for (genvar e = 0; e < STAGE_DEPTH; e++) begin : g_entry
      always_ff @(posedge clk) begin
        if (region_enable) begin
          if (read_inflight_q[v] & write_slot[e])
            stage_data[v][e] <= read_data;
        end
      end
    end

    // Drive the status
    assign st_valid[v] = valid[0];
    assign st_head[v] = slot_nogate[v][0].head;
    assign st_tail[v] = slot_nogate[v][0].tail;
    assign st_out[v * 3 +: 3] = slot_nogate[v][0].out;
    assign st_slack[v * SLACK_W +: SLACK_W] = slot_nogate[v][0].slack;
  end

  // Register the pop
  always_comb begin
    pop_vc = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      pop_vc = pop_vc | (3'(v) & {3{pop[v]}});
    end
  end

  always_ff @(posedge region_clock) begin
    xb_valid_nogate <= reset_n & (|pop);
    xb_vc_nogate <= pop_vc & {3{reset_n}};
    for (int v = 0; v < NUM_VC; v++) begin
      xb_select_nogate[v] <= slot_read_nogate[v] & {STAGE_DEPTH{reset_n & pop[v]}};
    end
  end

  // Drive the popped entry
  always_comb begin
    xb_flit = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      for (int e = 0; e < STAGE_DEPTH; e++) begin
        xb_flit = xb_flit | (stage_data[v][e] & {FLIT_W{xb_select_nogate[v][e]}});
      end
    end
  end

  assign xb_valid = xb_valid_nogate;
  assign xb_vc = xb_vc_nogate;

  // Register the event pulses
  // These flops sit on the ungated clock because the region can close right after an event.
  always_ff @(posedge clk) begin
    rx_accept_q <= reset_n & write_enable;
    fault_link_q <= reset_n & rx_valid_q & ~write_enable;
    fault_sec_q <= reset_n & arrive & single_error;
    fault_ded_q <= reset_n & arrive & double_error;
    fault_pkt_q <= reset_n & packet_error;
  end

  assign rx_accept = rx_accept_q;
  assign fault_link = fault_link_q;
  assign fault_sec = fault_sec_q;
  assign fault_ded = fault_ded_q;
  assign fault_pkt = fault_pkt_q;

endmodule
