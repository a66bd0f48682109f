# Detailed route
set flow_corners {slow fast}
source [file dirname [info script]]/setup.tcl
read_db $results/5_grt.odb
set ::clock_tree_built 1
prepare_timing
set_propagated_clock [all_clocks]

# Route
detailed_route \
  -output_drc $reports/5_route_drc.rpt \
  -output_maze $results/maze.log \
  -drc_report_iter_step 10 \
  -verbose 1

# Keep the routed result before the checks
# A check that stops the stage then leaves the router's work to read.
write_db $results/5_route_unchecked.odb

# Repair antennas left by the router, then stop on any that remain
set antennas [repair_antenna_rounds route $reports/5_route_drc.rpt $reports/5_route_antennas.log]
if { $antennas > 0 } {
  error "route: $antennas nets break antenna rules"
}
if { ![design_is_routed] } {
  error "route: some nets are not routed"
}

# Count the markers left by the router
set markers 0
set drc_report [open $reports/5_route_drc.rpt]
foreach line [split [read $drc_report] "\n"] {
  if { [string match "violation type*" $line] } {
    incr markers
  }
}
close $drc_report
puts "route: $markers DRC markers left"

# Report
report_design_area
write_db $results/5_route.odb
