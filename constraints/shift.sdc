# Scan shift mode constraints

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the register file macro by 10%, because its Liberty has a typical corner only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Group ports
set core_ports {p0_* p1_* p2_* p3_* p4_* p5_* time_base* node_id* rst_n scan_en}
set core_scan_in {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set core_scan_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}

# Set drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Find the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# clk: scan chains 0 to 6, link ports, time base, strap and reset
set inputs [concat [get_ports -filter "direction == input" $core_ports] [get_ports $core_scan_in]]
set outputs [concat [get_ports -filter "direction == output" $core_ports] [get_ports $core_scan_out]]
set_input_delay {*}$core -max 3000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 3000 $outputs
set_output_delay {*}$core -min 0 $outputs

# hclk: scan chain 7, AHB-Lite slave and its reset
set inputs [concat [get_ports -filter "direction == input" ahb_*] [get_ports {scan_in[7]}]]
set outputs [concat [get_ports -filter "direction == output" ahb_*] [get_ports {scan_out[7]}]]
set_input_delay {*}$bus -max 3000 $inputs
set_input_delay {*}$bus -min 0 $inputs
set_output_delay {*}$bus -max 3000 $outputs
set_output_delay {*}$bus -min 0 $outputs

# clk and hclk: scan enable
# scan_en reaches the scan flops and clock gates of both clocks, and the tester gives the clocks no fixed phase,
# so it takes the same budget against hclk as against clk. Hold is timed against the register's own clock only,
# because hold between the clocks is skipped below.
set_input_delay {*}$bus -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$bus -min 0 -add_delay [get_ports scan_en]

# clk and hclk: AHB bridge crossing
# No chain crosses between the clocks, because chain 7 holds only hclk flops. The bridge's functional paths
# still join them, and the tester gives the two clocks no fixed phase, so they keep the functional bound.

# Bound clk registers to hclk at 1 ns, as in functional mode, because the tester drives the clocks without a fixed phase
# The bound starts at registers, so that scan_en's clk budget is not bounded against hclk registers, which its
# hclk budget times.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks hclk]

# Bound hclk registers to clk at 1 ns, as in functional mode, because the tester drives the clocks without a fixed phase
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock hclk] -to [get_clocks clk]

# Skip hold from clk to hclk, because the clocks have no phase relation in shift either
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Skip hold from hclk to clk, because the clocks have no phase relation in shift either
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
