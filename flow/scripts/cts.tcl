# Clock branches and timing repair
set flow_corners {slow fast}
source [file dirname [info script]]/setup.tcl
read_db $results/5_cts_tree.odb
prepare_timing
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* *DC_ASAP7*}
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Rebuild the gated branches
# This stage runs in a session of its own, because repair_design crashed
# on the removed tree buffers in the session that built the tree. Every
# register clock gate drives one leaf buffer for each group of up to
# 24 of its registers, and each leaf buffer and gate is sized for a slew of
# 40 ps at SS at its loads.
source [file dirname [info script]]/clock_branches.tcl
rebuild_gated_branches 24 BUFx4_ASAP7_75t_SL
estimate_parasitics -placement
size_branch_drivers 40.0
estimate_parasitics -placement

source [file dirname [info script]]/clock_adjust.tcl
puts "cts: [trim_ungated_chain clk 25.0] delay buffers taken out of the ungated tree"
puts "cts: [split_far_sinks clk 25.0] leaf buffers added for far sinks"
puts "cts: [delay_early_gates clk 15.0] clock gates delayed"
estimate_parasitics -placement
puts "cts: [advance_late_gates clk 15.0 40.0] clock gates moved up the tree"
estimate_parasitics -placement

puts "cts: [lift_late_sinks 3 340.0 25.0 8] sink moves in all"
report_worst_slack -max
report_worst_slack -min

# Measure insertion delay at the slow corner
proc clock_arrivals { pins } {
  set found {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "" } {
      lappend found [list $arrival [get_full_name $pin]]
    }
  }
  return $found
}

set sinks [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach pin {wclk rclk} {
      lappend sinks [get_pins "[$inst getName]/$pin"]
    }
  }
}
set registers [lmap entry [clock_arrivals [all_registers -clock_pins]] { lindex $entry 0 }]
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
set arrivals [lsort -real -decreasing -index 0 [clock_arrivals $sinks]]
set values [lmap entry $arrivals { lindex $entry 0 }]
set over 0
foreach value $values {
  if { $value > 350.0 } {
    incr over
  }
}

# Find the largest clock slew at a sink
set slew_worst 0.0
set slew_pin ""
foreach pin $sinks {
  set slew [get_property $pin slew_max_rise]
  if { $slew ne "" && $slew > $slew_worst } {
    set slew_worst $slew
    set slew_pin [get_full_name $pin]
  }
}
puts [format "cts: largest clock slew at a sink %.1f ps at %s" $slew_worst $slew_pin]
set line [format "sinks %d, register mean %.1f ps, smallest %.1f ps, largest %.1f ps, %d over 350 ps" \
  [llength $values] $mean [lindex $values end] [lindex $values 0] $over]
set out [open $reports/5_cts_latency.txt w]
puts "cts: $line"
puts $out $line
puts $out ""
foreach entry $arrivals {
  puts $out [format "%8.1f  %s" {*}$entry]
}
close $out

# Measure the spread at the port registers of each clock
set out [open $reports/5_cts_ports.txt w]
foreach clock {clk hclk} {
  set clock_registers [dict create]
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    dict set clock_registers [get_full_name $cell] 1
  }
  set clock_values [lmap entry [clock_arrivals [all_registers -clock_pins -clock [get_clocks $clock]]] { lindex $entry 0 }]
  set clock_mean [expr {[tcl::mathop::+ {*}$clock_values] / [llength $clock_values]}]
  foreach direction {input output} {
    if { $direction eq "input" } {
      set registers [get_fanout -flat -from [all_inputs -no_clocks] -endpoints_only -only_cells]
    } else {
      set registers [get_fanin -flat -to [all_outputs] -startpoints_only -only_cells]
    }
    set pins {}
    foreach cell $registers {
      if { ![dict exists $clock_registers [get_full_name $cell]] } {
        continue
      }
      set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
      if { [llength $clock_pin] == 1 } {
        lappend pins $clock_pin
      }
    }
    set values [lmap entry [clock_arrivals $pins] { lindex $entry 0 }]
    if { [llength $values] == 0 } {
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set line [format "%s %s registers %d, clock mean %.1f ps, min %.1f ps, max %.1f ps, largest offset %.1f ps" \
      $clock $direction [llength $values] $clock_mean $low $high [expr {max($high - $clock_mean, $clock_mean - $low)}]]
    puts "cts: $line"
    puts $out $line
  }
}
close $out

# Buffer the scan enable
# Func holds scan_en constant, so repair_design sees no slew on its 12,256
# pins there. The case analysis is lifted for this repair only. Its setup
# and hold are timed in shift.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
puts "cts: scan_en drives [llength [get_pins -of_objects [get_nets scan_en] -filter direction==input]] pins"

# Repair at the slow and fast corners
# Hold takes the ECO round's margin of 5 ps. Every register with its enable
# at D has a path from its own Q back to its D, whose hold slack at FF is
# under 15 ps, and a margin of 15 ps put 9,870 hold buffers on them. The
# hold cells, barred with the other *xp* cells, are freed for that repair
# only.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 8
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
puts "cts: after repair in func"
report_worst_slack -max
report_worst_slack -min
report_tns


# Repair hold in scan shift
# In func the scan inputs and scan_en are cut by case analysis, so the hold
# paths of the chains and of scan_en show only under the shift constraints.
read_sdc $::env(SHIFT_SDC)
estimate_parasitics -placement
puts "cts: shift before hold repair"
report_worst_slack -min
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
report_worst_slack -min

# Return to func and recover setup
read_sdc $::env(FLOW_SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* *DC_ASAP7*}
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 4

# Legalize the repair cells
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report
set out $reports/5_cts_timing.txt
puts "cts: after legalization"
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

# Count the SLVT share
set cells 0
set fast 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr fast
  }
}
set line [format "cts: %d cells, %d SLVT (%.1f%%)" $cells $fast [expr {100.0 * $fast / $cells}]]
puts $line
set report [open $out a]
puts $report $line
close $report

write_db $results/5_cts.odb
