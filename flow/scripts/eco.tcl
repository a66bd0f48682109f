# Timing ECO on the final database
set flow_corners {slow fast}
source [file dirname [info script]]/setup.tcl
read_db $results/6_final.odb
set block [ord::get_db_block]

# Annotate parasitics
# Sign-off's own extraction is used when it was made from this database,
# because it counts via resistance, which the flow's rules leave out.
if { $::env(ECO_SPEF_SLOW) ne "" } {
  puts "eco: reading sign-off parasitics"
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
} else {
  puts "eco: reading the final stage's parasitics"
  foreach corner $flow_corners {
    read_spef -corner $corner $results/6_final.spef
  }
}

set ::clock_tree_built 1
prepare_timing
set_propagated_clock [all_clocks]

# Judge func and shift
proc worst_slacks { } {
  set found {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend found [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  }
  return $found
}

lassign [worst_slacks] func_setup_slow func_hold_slow func_setup_fast func_hold_fast
read_sdc $::env(SHIFT_SDC)
lassign [worst_slacks] shift_setup_slow shift_hold_slow shift_setup_fast shift_hold_fast
read_sdc $::env(FLOW_SDC)
set worst_setup [expr {min($func_setup_slow, $func_setup_fast, $shift_setup_slow, $shift_setup_fast)}]
set worst_hold [expr {min($func_hold_slow, $func_hold_fast, $shift_hold_slow, $shift_hold_fast)}]
puts [format "eco: before, worst setup %.1f ps, worst hold %.1f ps" $worst_setup $worst_hold]
if { $worst_setup >= 0 && $worst_hold >= 0 } {
  puts "eco: nothing to repair"
  exit
}

# Record each net's pins and their places
proc net_shapes { block } {
  set found [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# Take the fill out and hold the routed cells in place
# Only new and resized cells then move in legalization.
remove_fillers
set before [net_shapes $block]
set held [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    dict set held [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
  }
}

# Repair setup first, then hold with the hold cells freed
# A round with a hold margin of 2 ps read -1.5 ps at FF once the new
# buffers were routed and extracted, so the margin is 5 ps.
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 4
read_sdc $::env(SHIFT_SDC)
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 5
read_sdc $::env(FLOW_SDC)
repair_timing -hold -hold_margin 5

# Release the resized cells, legalize, and release the rest
dict for {name master} $held {
  set inst [$block findInst $name]
  if { $inst ne "NULL" && [[$inst getMaster] getName] ne $master } {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
dict for {name master} $held {
  set inst [$block findInst $name]
  if { $inst ne "NULL" } {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# Clear the wires of every net whose pins changed or moved
set after [net_shapes $block]
set changed 0
set cleared 0
dict for {name pins} $after {
  if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
    incr changed
    set net [$block findNet $name]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
}
puts "eco: $changed nets changed, wires of $cleared of them cleared"

# Clear the wires of the cells beside new and moved cells
# An ECO route stopped with DRT-1231 (a pin without access point) on a
# flip-flop beside new hold buffers, because a routed pin kept an access
# point that its new neighbour blocks. Every net of a cell within 1 um of a
# new or moved cell is routed again, clock nets aside, which a retry below
# clears when one of their pins stops the route.
set bin [ord::microns_to_dbu 5.0]
set margin [ord::microns_to_dbu 1.0]
set bins [dict create]
set moved {}
foreach inst [$block getInsts] {
  if { [string match FILLER* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  for { set x [expr {[$box xMin] / $bin}] } { $x <= [$box xMax] / $bin } { incr x } {
    for { set y [expr {[$box yMin] / $bin}] } { $y <= [$box yMax] / $bin } { incr y } {
      dict lappend bins "$x $y" $inst
    }
  }
  set name [$inst getName]
  if { ![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation] } {
    lappend moved $inst
  }
}
proc clear_neighbour_wires { block insts bins bin margin skipped } {
  set neighbours [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set x_low [expr {[$box xMin] - $margin}]
    set x_high [expr {[$box xMax] + $margin}]
    set y_low [expr {[$box yMin] - $margin}]
    set y_high [expr {[$box yMax] + $margin}]
    for { set x [expr {$x_low / $bin}] } { $x <= $x_high / $bin } { incr x } {
      for { set y [expr {$y_low / $bin}] } { $y <= $y_high / $bin } { incr y } {
        if { ![dict exists $bins "$x $y"] } {
          continue
        }
        foreach other [dict get $bins "$x $y"] {
          set other_box [$other getBBox]
          if { [$other_box xMax] >= $x_low && [$other_box xMin] <= $x_high &&
               [$other_box yMax] >= $y_low && [$other_box yMin] <= $y_high } {
            dict set neighbours [$other getName] $other
          }
        }
      }
    }
  }
  set cleared 0
  dict for {name inst} $neighbours {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in $skipped } {
        continue
      }
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  return [list [dict size $neighbours] $cleared]
}
lassign [clear_neighbour_wires $block $moved $bins $bin $margin {POWER GROUND CLOCK}] neighbour_count neighbour_cleared
puts "eco: [llength $moved] cells new or moved, $neighbour_count cells beside them, wires of $neighbour_cleared more nets cleared"
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt

# Route the changed nets and fill again
# A pin left without access point clears the wires of its cell and its
# neighbours, and the route runs again, three times at most.
for { set attempt 1 } { 1 } { incr attempt } {
  if { ![catch { detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1 } message] } {
    break
  }
  if { $attempt > 3 || ![regexp {Pin (\S+) does not have access point} $message -> pin_name] } {
    error $message
  }
  set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  if { $inst eq "NULL" } {
    error $message
  }
  lassign [clear_neighbour_wires $block [list $inst] $bins $bin $margin {POWER GROUND}] neighbour_count neighbour_cleared
  puts "eco: route attempt $attempt stopped at $pin_name, wires of $neighbour_cleared nets of $neighbour_count cells cleared"
}
set antennas [repair_antenna_rounds eco $reports/6_eco_drc.rpt $reports/6_eco_antennas.log]
if { $antennas > 0 } {
  error "eco: $antennas nets break antenna rules"
}
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Write the new final views
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# Report after the round
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner $flow_corners {
  read_spef -corner $corner $results/6_final.spef
}
lassign [worst_slacks] func_setup_slow func_hold_slow func_setup_fast func_hold_fast
read_sdc $::env(SHIFT_SDC)
lassign [worst_slacks] shift_setup_slow shift_hold_slow shift_setup_fast shift_hold_fast
puts [format "eco: after, func setup %.1f/%.1f ps, func hold %.1f/%.1f ps, shift setup %.1f/%.1f ps, shift hold %.1f/%.1f ps (slow/fast)" \
  $func_setup_slow $func_setup_fast $func_hold_slow $func_hold_fast \
  $shift_setup_slow $shift_setup_fast $shift_hold_slow $shift_hold_fast]
