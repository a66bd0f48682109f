# Placement repair and detailed placement
source [file dirname [info script]]/setup.tcl
read_db $results/4_place_global.odb
prepare_timing
estimate_parasitics -placement

# Report before repair
puts "place: before repair"
report_worst_slack -max
report_tns

# Buffer the ports
# Every port that switches gets its own buffer, so that its load and drive
# are the buffer's. The scan outputs join their last flops in scan_stitch.tcl,
# so they are buffered here too. scan_en is held by case analysis and gets
# its buffer tree in cts.tcl.
buffer_ports -inputs -outputs
puts "place: [llength [get_cells -quiet input*]] input and [llength [get_cells -quiet output*]] output buffers"

# Repair slew, capacitance, fanout and long wires
repair_design -slew_margin 10 -cap_margin 10

# Repair setup at the slow corner
repair_timing -setup -repair_tns 100 -max_passes 6

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Timing after legalization
set out $reports/4_place_timing.txt
report_worst_slack -max
report_tns
report_worst_slack -max > $out
report_tns >> $out
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded >> $out
report_checks -path_delay max -group_path_count 10 -format end >> $out
report_design_area >> $out

# Flavour share
set cells 0
set fast 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr fast
  }
}
set line [format "place: %d cells, %d SLVT (%.1f%%)" $cells $fast [expr {100.0 * $fast / $cells}]]
puts $line
set report [open $out a]
puts $report $line
close $report

source [file dirname [info script]]/layout_boxes.tcl
write_layout_boxes $reports/placement.boxes
write_db $results/4_place.odb
