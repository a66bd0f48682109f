# Functional ECO: routing, fill and final views
set flow_corners {slow fast}
source [file dirname [info script]]/eco_common.tcl

read_db $results/6_eco_grt.odb
set block [ord::get_db_block]
set db [ord::get_db]
set stream [open $reports/6_eco_changed_nets.txt]
set changed [split [string trim [read $stream]] \n]
close $stream

# Route the nets that have guides but no wires
# The router can stop with DRT-1231 (a pin without access point) on a net
# that was not touched. A stop leaves the wires of its passes in the
# database, so the next attempt clears the given nets again, with those of
# every cell that the stop names. A route can also end with violations
# between new wires and release wires that it may not move. The next
# attempt then clears every net that a violation names, release nets
# included, and routes them again. When that leaves violations too, the
# next attempt routes every signal net again with the clock nets kept,
# which ended clean in run eco1-route-all where the incremental attempts
# kept 203 violations against release wires. Six attempts at most.
# Antennas are repaired after the route. Returns the number of nets routed.
proc route_nets { block names } {
  global reports
  set routed [dict create]
  set ripped 0
  foreach name $names {
    dict set routed $name 1
  }
  for { set attempt 1 } { 1 } { incr attempt } {
    file delete -force $reports/6_eco_drc.rpt
    utl::teeStringBegin
    set failed [catch { detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1 } message]
    set output [utl::teeStringEnd]
    set clear {}
    if { $failed } {
      set pin_names [lsort -unique [regexp -all -inline {DRT-1231\] Pin \S+ does not have access point} $output]]
      if { $attempt >= 6 || [llength $pin_names] == 0 } {
        error $message
      }
      set clear [dict keys $routed]
      foreach line $pin_names {
        regexp {Pin (\S+) does not} $line -> pin_name
        set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
        if { $inst eq "NULL" } {
          error $message
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if { $net eq "NULL" || [$net isSpecial] } {
            continue
          }
          if { [$net getSigType] eq "CLOCK" && "[$inst getName]/[[$iterm getMTerm] getName]" ne $pin_name } {
            continue
          }
          lappend clear [$net getName]
        }
        puts "eco: route attempt $attempt stopped with DRT-1231 at $pin_name"
      }
    } else {
      # Count the router's markers too, since the report is not always written
      set category [$block findMarkerCategory DRC]
      set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
      set text ""
      if { [file exists $reports/6_eco_drc.rpt] } {
        set stream [open $reports/6_eco_drc.rpt]
        set text [read $stream]
        close $stream
      }
      set violations [regexp -all -line {^violation type:} $text]
      if { $violations == 0 && $markers == 0 } {
        break
      }
      if { $ripped } {
        foreach net [$block getNets] {
          if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK} } {
            lappend clear [$net getName]
          }
        }
      } else {
        foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
          set net [$block findNet $name]
          if { $net ne "NULL" && ![$net isSpecial] } {
            lappend clear $name
          }
        }
      }
      if { $attempt >= 6 || [llength $clear] == 0 } {
        error "eco: the route ended with $violations violations ($markers markers), see $reports/6_eco_drc.rpt"
      }
      puts "eco: route attempt $attempt ended with $violations violations[expr {$ripped ? ", every signal net to be routed again" : ""}]"
      incr ripped
    }
    set cleared 0
    foreach name [lsort -unique $clear] {
      set net [$block findNet $name]
      dict set routed $name 1
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "eco: wires of $cleared nets cleared for attempt [expr {$attempt + 1}]"
  }
  set count [dict size $routed]
  puts "eco: $count nets routed in $attempt attempts, no violation left"
  set antennas [repair_antenna_rounds eco $reports/6_eco_drc.rpt $reports/6_eco_antennas.log]
  if { $antennas > 0 } {
    error "eco: $antennas nets break antenna rules"
  }
  return $count
}

# Give new cells and nets the ECO prefix
proc prefix_new { block known_cells known_nets } {
  global eco_prefix
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $known_cells $name] && ![string match ${eco_prefix}_* $name] } {
      $inst rename ${eco_prefix}_$name
      incr renamed
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if { ![dict exists $known_nets $name] && ![string match ${eco_prefix}_* $name] && ![$net isSpecial] } {
      $net rename ${eco_prefix}_$name
    }
  }
  return $renamed
}

# Extract as the timing ECO does and time both modes
proc extract_and_time { } {
  global results platform flow_corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/6_final.spef
  foreach corner $flow_corners {
    read_spef -corner $corner $results/6_final.spef
  }
  return [timing_summary]
}

proc worst { summary kind } {
  return [expr {min([dict get $summary func_${kind}_slow], [dict get $summary func_${kind}_fast], \
    [dict get $summary shift_${kind}_slow], [dict get $summary shift_${kind}_fast])}]
}

set known_cells [dict create]
foreach inst [$block getInsts] {
  dict set known_cells [$inst getName] 1
}
set known_nets [dict create]
foreach net [$block getNets] {
  dict set known_nets [$net getName] 1
}
set routed [route_nets $block $changed]
set diodes [prefix_new $block $known_cells $known_nets]
puts "eco: $diodes antenna diodes added"
write_db $results/6_eco_route.odb

# Time the routed patch
set ::clock_tree_built 1
prepare_timing
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
set after [extract_and_time]
puts [timing_line routed $after]

# Mend hold below the margin on the changed nets, with extracted parasitics
# Repair sees the extraction of the routed patch here, which the placement
# estimates only approach. Each round inserts hold cells on the changed
# nets and on the nets of endpoints under the margin in either mode, since
# the release's worst hold sits at the margin and rerouted neighbours can
# take it under. The round legalizes the new cells with every other cell
# locked and routes them.
for { set round 1 } { $round <= 2 && [worst $after hold] < 5.0 } { incr round } {
  set before_nets [net_shapes $block]
  set known_cells [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set known_cells [$inst getName] 1
    $inst setDoNotTouch 1
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set known_nets [dict create]
  set open_nets [dict create]
  foreach name $changed {
    dict set open_nets $name 1
  }
  foreach sdc [list $::env(SHIFT_SDC) $::env(FLOW_SDC)] {
    read_sdc $sdc
    foreach path [find_timing_paths -path_delay min -slack_max 5.0 -group_path_count 10000 -endpoint_path_count 1] {
      set net [sta::sta_to_db_net [get_nets -of_objects [get_property $path endpoint]]]
      dict set open_nets [$net getName] 1
    }
  }
  puts "eco: hold round $round may change [dict size $open_nets] nets"
  foreach net [$block getNets] {
    dict set known_nets [$net getName] 1
    if { ![dict exists $open_nets [$net getName]] } {
      $net setDoNotTouch 1
    }
  }
  global_route -start_incremental
  read_sdc $::env(SHIFT_SDC)
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  repair_timing -hold -hold_margin 5
  read_sdc $::env(FLOW_SDC)
  repair_timing -hold -hold_margin 5
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  set added [prefix_new $block $known_cells $known_nets]
  puts "eco: hold round $round added $added cells"
  if { $added == 0 } {
    global_route -end_incremental
    break
  }
  set moving {}
  foreach inst [$block getInsts] {
    if { ![dict exists $known_cells [$inst getName]] } {
      lappend moving [sta::find_instance [$inst getName]]
    }
  }
  set_placement_padding -instances $moving -left 1 -right 1
  detailed_placement
  set_placement_padding -instances $moving -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  set round_nets {}
  dict for {name pins} [net_shapes $block] {
    if { ![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins } {
      lappend round_nets $name
      set net [$block findNet $name]
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt
  set changed [lsort -unique [concat $changed $round_nets]]
  incr routed [route_nets $block $round_nets]
  prefix_new $block $known_cells $known_nets
  set after [extract_and_time]
  puts [timing_line "hold round $round" $after]
}

# Put the start fill back wherever it is free, and fill the rest
# Fill cells keep their names and places, so that only those under new
# cells count as removed.
set start_cells [dict create]
set stream [open $results/6_eco_start_cells.txt]
while { [gets $stream line] >= 0 } {
  dict set start_cells [lindex $line 0] [lrange $line 1 end]
}
close $stream
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set taken [dict create]
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] } {
    set box [$inst getBBox]
    for { set y [$box yMin] } { $y < [$box yMax] } { incr y $row_height } {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}
set restored 0
set removed_fill {}
dict for {name entry} $start_cells {
  lassign $entry master_name type x y orient
  if { $type ne "CORE_SPACER" } {
    continue
  }
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set free 1
  if { [dict exists $taken $y] } {
    foreach span [dict get $taken $y] {
      if { [lindex $span 0] < $x_max && [lindex $span 1] > $x } {
        set free 0
        break
      }
    }
  }
  if { !$free } {
    lappend removed_fill $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "eco: $restored fill cells put back, [llength $removed_fill] under new cells"
filler_placement -prefix ${eco_prefix}_FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Count the changes against the release database
set added {}
set resized {}
set moved {}
set removed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_cells $name] } {
    lappend added "$name [[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $start_cells $name] master_name type x y orient
  if { [[$inst getMaster] getName] ne $master_name } {
    lappend resized "$name $master_name [[$inst getMaster] getName]"
  }
  if { [list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient] } {
    lappend moved $name
  }
}
dict for {name entry} $start_cells {
  if { [$block findInst $name] eq "NULL" } {
    lappend removed "$name [lindex $entry 0]"
  }
}
foreach {label items} [list added $added removed $removed resized $resized moved $moved] {
  set stream [open $reports/6_eco_cells_$label.txt w]
  puts $stream [join [lsort $items] \n]
  close $stream
  puts "eco: [llength $items] cells $label"
}
foreach item [lsort $removed] {
  puts "eco: removed $item"
}

# Judge the result
# Fill has no wires, so the extraction of the routed patch stands.
set stream [open $reports/6_eco_before.txt]
set before [read $stream]
close $stream
puts [timing_line before $before]
puts [timing_line after $after]
puts "eco: $routed nets routed, [llength $changed] of them changed nets"
report_check_types -max_slew -max_capacitance -violators > $reports/6_eco_limits_after.rpt

# Write the final views
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
puts "eco: wrote $results/6_final.odb, .def, .v and .spef"

# Hold the 5 ps hold margin and meet setup
if { [worst $after hold] < 5.0 || [worst $after setup] < 0 } {
  error [format "eco: worst hold %.1f ps against a margin of 5 ps, worst setup %.1f ps" [worst $after hold] [worst $after setup]]
}
