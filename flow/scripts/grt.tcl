# Global route and repair
set flow_corners {slow fast}
source [file dirname [info script]]/setup.tcl
read_db $results/5_cts.odb
set ::clock_tree_built 1
prepare_timing
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Route signals on M2 to M7 and clocks on M5 to M7
# M8 and M9 carry the power mesh only. Global routing is kept off M2 and M3,
# because at a flat 0.25 the detailed router left two thirds of its first
# 25,579 markers on M2 beside the pins, while M6 and M7 carried 6% of the wire.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15

# Route
pin_access
global_route -congestion_iterations 50 \
  -congestion_report_file $reports/5_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "grt: after global route"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair slew and capacitance on the routed estimate
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_grt_congestion_design.rpt
estimate_parasitics -global_routing

# Repair setup at the slow corner and hold at the fast corner
# Setup is repaired to 20 ps, because the routed and extracted design read
# 19 ps worse than the global-route estimate (+5.0 against -13.7 ps). Hold
# takes the ECO round's margin of 5 ps.
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 6
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_grt_congestion_timing.rpt
global_connect

# Repair antennas
repair_antennas -iterations 3
global_connect
check_placement -verbose

# Report
estimate_parasitics -global_routing
set out $reports/5_grt_timing.txt
puts "grt: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_worst_slack -max > $out
report_worst_slack -min >> $out
report_tns >> $out
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded >> $out
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $out
report_design_area >> $out

write_guides $results/route.guide
write_db $results/5_grt.odb
