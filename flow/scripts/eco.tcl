# Timing ECO on the final database
set flow_corners {slow fast}
source [file dirname [info script]]/setup.tcl
read_db $results/6_final.odb
set block [ord::get_db_block]

# Annotate the final stage's parasitics
foreach corner $flow_corners {
  read_spef -corner $corner $results/6_final.spef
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

# Find the pins over their slew or load limit at either corner
proc limit_misses { path } {
  report_check_types -max_slew -max_capacitance -violators > $path
  set misses {}
  set file [open $path]
  while { [gets $file line] >= 0 } {
    if { [regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name] } {
      lappend misses $pin_name
    }
  }
  close $file
  return [lsort -unique $misses]
}
set misses [limit_misses $reports/6_eco_limits.rpt]
puts "eco: before, [llength $misses] pins over their slew or load limit"

# Repair whenever hold is under the round's margin of 5 ps, not only when it
# fails, because sign-off's extraction reads hold up to a few ps apart from
# the flow's.
# Buffer the scan enable port
# Placement buffers the inputs under the func constraints, which hold
# scan_en by case analysis, so nine loads hung on the port net, among them
# scan-enable pins of port 5's output data registers behind 9 ps of wire. In
# shift those missed hold by up to 65.5 ps at SS in sign-off (run
# signoff-eighth), where this round's timing read hold met. A buffer at the
# port and a hold cell after it (about 70 ps at FF and 140 ps at SS at these
# loads) take every load off the port. scan_en has over 5 ns of setup slack
# in shift, and func holds it at 0.
proc scan_enable_loose { block } {
  set loads [[$block findNet scan_en] getITerms]
  return [expr {[llength $loads] != 1 || [[[lindex $loads 0] getInst] getName] ne "scan_en_port_buffer"}]
}
proc buffer_scan_enable { block } {
  set port_net [$block findNet scan_en]
  set loads [$port_net getITerms]
  set box [[$block findBTerm scan_en] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
  set net $port_net
  foreach {name master} {scan_en_port_buffer BUFx2_ASAP7_75t_L scan_en_hold HB4xp67_ASAP7_75t_L} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm Y] connect $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return [llength $loads]
}
# Find the clock gates whose loads see a slow clock edge
# The clock tree stage moves up to eight late sinks onto a tap after the
# gates are sized, and a tap can be a gate's output. In run signoff-eighth
# one ICGx2 then drove 15 loads with 82.3 ps of clock slew at TT, against
# 60 ps. Every other gate drives only leaf buffers, with slews that met
# the limit at TT. A gate that also drives sinks, and whose loads read over
# 100 ps at SS, takes the first larger size whose loads read 40 ps or less
# there, the stage's sizing target, or the largest.
proc pin_slew { pin } {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if { $slew ne "" && $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}
proc load_slew { cell } {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $cell]/GCLK]] -filter "direction==input"] {
    set worst [expr {max($worst, [pin_slew $pin])}]
  }
  return $worst
}
proc drives_sinks { cell } {
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $cell]/GCLK]] -filter "direction==input"] {
    if { ![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]] } {
      return 1
    }
  }
  return 0
}
proc slow_gates { } {
  set found {}
  foreach cell [get_cells *] {
    if { [string match ICG* [get_property $cell ref_name]] && [drives_sinks $cell] && [load_slew $cell] > 100.0 } {
      lappend found $cell
    }
  }
  return $found
}
proc upsize_gates { cells } {
  set sizes {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
  foreach cell $cells {
    set before [load_slew $cell]
    set at [lsearch $sizes [get_property $cell ref_name]]
    if { $at < 0 } {
      error "eco: clock gate [get_full_name $cell] is [get_property $cell ref_name], which has no size in the list"
    }
    foreach size [lrange $sizes [expr {$at + 1}] end] {
      replace_cell $cell $size
      if { [load_slew $cell] <= 40.0 } {
        break
      }
    }
    puts [format "eco: clock gate %s to %s, load slew %.1f ps before, %.1f ps after" [get_full_name $cell] \
      [get_property $cell ref_name] $before [load_slew $cell]]
  }
}
set gates_to_upsize [slow_gates]
puts "eco: [llength $gates_to_upsize] clock gates with load slew over 100 ps"

# Find the leaf buffers whose registers see a slow clock edge
# A leaf of the tree stage groups up to 24 registers by cuts through their
# box, and a group can take two clusters some 20 um apart. Routed, the far
# cluster of one such leaf read 62.9 ps of clock slew at TT against 60 ps
# (68.7 ps at SS), with the leaf at BUFx12 already, since the wire to it
# sets the edge. On such a net slew at SS is only some 10% over that at TT,
# so a leaf whose register clock pins read over 55 ps at SS is split.
proc slow_leaves { limit } {
  set found [dict create]
  foreach pin [all_registers -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if { [string match ICG* $ref] || [string match fakeregfile* $ref] || [pin_slew $pin] <= $limit } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      if { [string match BUF* [get_property $cell ref_name]] } {
        dict set found [get_full_name $cell] 1
      }
    }
  }
  return [dict keys $found]
}

# Split a leaf's loads into two clusters and give the far one a buffer
# The clusters are two means of the load places, seeded by the two loads
# furthest apart. The new buffer is the leaf's own cell, at the far
# cluster's centre, fed from the leaf's input net, so both halves keep the
# leaf's place in the tree.
proc split_leaf { block name } {
  set leaf [$block findInst $name]
  set output [[$leaf findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [cell_centre [$iterm getInst]] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if { [llength $loads] < 2 } {
    return 0
  }
  set seed_a [lindex $loads 0]
  set seed_b [lindex $loads 1]
  set widest -1
  foreach first $loads {
    foreach second $loads {
      set distance [expr {abs([lindex $first 1] - [lindex $second 1]) + abs([lindex $first 2] - [lindex $second 2])}]
      if { $distance > $widest } {
        set widest $distance
        set seed_a $first
        set seed_b $second
      }
    }
  }
  set centres [list [lrange $seed_a 1 2] [lrange $seed_b 1 2]]
  for { set round 0 } { $round < 8 } { incr round } {
    set groups [list {} {}]
    foreach load $loads {
      lassign $load iterm x y
      set near 0
      set best 1e18
      foreach index {0 1} {
        lassign [lindex $centres $index] centre_x centre_y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if { $distance < $best } {
          set best $distance
          set near $index
        }
      }
      lset groups $near [concat [lindex $groups $near] [list $load]]
    }
    set centres {}
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      lappend centres [list [expr {$sum_x / max(1, [llength $group])}] [expr {$sum_y / max(1, [llength $group])}]]
    }
  }
  lassign [cell_centre $leaf] leaf_x leaf_y
  set far 0
  set far_distance -1
  foreach index {0 1} {
    lassign [lindex $centres $index] centre_x centre_y
    set distance [expr {abs($leaf_x - $centre_x) + abs($leaf_y - $centre_y)}]
    if { [llength [lindex $groups $index]] > 0 && $distance > $far_distance } {
      set far $index
      set far_distance $distance
    }
  }
  set group [lindex $groups $far]
  if { [llength $group] == [llength $loads] } {
    return 0
  }
  set master [$leaf getMaster]
  set inst [odb::dbInst_create $block $master clksplit_$name]
  lassign [lindex $centres $far] centre_x centre_y
  $inst setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clksplit_${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect [[$leaf findITerm A] getNet]
  [$inst findITerm Y] connect $net
  foreach load $group {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
  puts [format "eco: leaf %s split, %d of its %d loads to clksplit_%s %.1f um away" $name [llength $group] [llength $loads] $name \
    [ord::dbu_to_microns $far_distance]]
  return [llength $group]
}
proc cell_centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set leaves_to_split [slow_leaves 55.0]
puts "eco: [llength $leaves_to_split] leaf buffers with register clock slew over 55 ps"

# Balance the clk registers' arrivals
source [file dirname [info script]]/clock_balance.tcl
set unbalanced [clock_balance::report_outliers "eco: before,"]

set scan_enable_loose [scan_enable_loose $block]
if { $worst_setup >= 0 && $worst_hold >= 5.0 && [llength $misses] == 0 && !$scan_enable_loose && [llength $gates_to_upsize] == 0 \
  && [llength $leaves_to_split] == 0 && $unbalanced == 0 } {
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
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    dict set held [$inst getName] [[$inst getMaster] getName]
  }
}

global_route -start_incremental
if { $scan_enable_loose } {
  puts "eco: scan_en buffered, [buffer_scan_enable $block] loads moved behind a buffer and a hold cell"
}
upsize_gates $gates_to_upsize
# The balance goes first, while every clock net still has its extracted
# parasitics: a split leaf's new net has none until it is routed, so its
# registers would read early and keep their gate from its larger size.
puts "eco: [clock_balance::run {eco:}] clock cells changed to balance the registers"
foreach name $leaves_to_split {
  split_leaf $block $name
}

# Upsize the driver of each slew or load miss
# The stages repair slew with a 10% margin on estimated wires, and a long
# scan hop from a weak flop read 323 ps against 320 ps once routed and
# extracted. A stronger drive of the same cell mends it without new wires,
# and the timing repair below then sees the new delays.
proc larger_cell { name } {
  if { ![regexp {^(.+)x(\d+)(f?)(_ASAP7_75t_\w+)$} $name -> base size flag suffix] } {
    return ""
  }
  set best ""
  set best_size 0
  foreach lib_cell [get_lib_cells -quiet ${base}x*${suffix}] {
    set other_name [get_name $lib_cell]
    if { [regexp {^(.+)x(\d+)(f?)(_ASAP7_75t_\w+)$} $other_name -> other_base other_size] \
      && $other_base eq $base && $other_size > $size && ($best eq "" || $other_size < $best_size) } {
      set best $other_name
      set best_size $other_size
    }
  }
  return $best
}

set upsized 0
foreach pin_name $misses {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if { $pin eq "" } {
    error "eco: limit miss at $pin_name, which names no pin"
  }
  set net [get_nets -quiet -of_objects $pin]
  set driver ""
  foreach net_pin [get_pins -quiet -of_objects $net] {
    if { [get_property $net_pin direction] eq "output" } {
      set driver $net_pin
    }
  }
  if { $driver eq "" } {
    error "eco: limit miss at $pin_name on a net without a cell driver"
  }
  set cell [get_cells -of_objects $driver]
  set master [get_name [get_lib_cells -of_objects $cell]]
  set larger [larger_cell $master]
  if { $larger eq "" } {
    error "eco: limit miss at $pin_name, and $master has no larger size"
  }
  replace_cell $cell $larger
  incr upsized
  puts "eco: [get_full_name $cell] from $master to $larger for $pin_name"
}
set misses [limit_misses $reports/6_eco_limits.rpt]
puts "eco: $upsized drivers upsized, [llength $misses] pins still over their limit"
if { [llength $misses] > 0 } {
  error "eco: slew or load misses remain at [join $misses {, }]"
}

# Repair setup first, then hold with the hold cells freed
# A round with a hold margin of 2 ps read -1.5 ps at FF once the new
# buffers were routed and extracted, so the margin is 5 ps.
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 4
read_sdc $::env(SHIFT_SDC)
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 5
read_sdc $::env(FLOW_SDC)
repair_timing -hold -hold_margin 5

# Release the resized cells, legalize, and release the rest
# New cells are legalized one site clear of their neighbours, so that no
# routed cell gets a new cell against its pins. The padding is taken off
# again before fill.
dict for {name master} $held {
  set inst [$block findInst $name]
  if { $inst ne "NULL" && [[$inst getMaster] getName] ne $master } {
    $inst setPlacementStatus PLACED
  }
}
set added {}
foreach inst [$block getInsts] {
  if { ![dict exists $held [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    lappend added [sta::find_instance [$inst getName]]
  }
}
puts "eco: [llength $added] new cells"
if { [llength $added] > 0 } {
  set_placement_padding -instances $added -left 1 -right 1
}
detailed_placement
if { [llength $added] > 0 } {
  set_placement_padding -instances $added -left 0 -right 0
}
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
puts "eco: $changed nets changed, wires of $cleared of them cleared, $changed nets to route"
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt

# Route the changed nets and fill again
# Only the nets whose pins changed or moved are routed. The router can
# still stop with DRT-1231 (a pin without access point) at a scan input
# beside the new cells, on a net the round did not touch. The first such
# stop clears the wires of every other signal net and routes them all
# again, as each round of release 1.0 did, and a later stop clears the
# stopped cell's nets only, three times at most. The pin is read from the
# router's own output, which the log file can lag behind.
set routed $changed
set rerouted_all 0
for { set attempt 1 } { 1 } { incr attempt } {
  utl::teeStringBegin
  set failed [catch { detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1 } message]
  set output [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  set pin_name ""
  regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name
  if { $attempt > 3 || $pin_name eq "" } {
    error $message
  }
  set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  if { $inst eq "NULL" } {
    error $message
  }
  set cleared_now 0
  if { !$rerouted_all } {
    foreach net [$block getNets] {
      if { [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL" } {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr cleared_now
    }
    set rerouted_all 1
    puts "eco: fallback used, route attempt $attempt stopped with DRT-1231 at $pin_name, wires of $cleared_now more signal nets cleared"
  } else {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" } {
        continue
      }
      if { [$net getSigType] eq "CLOCK" && "[$inst getName]/[[$iterm getMTerm] getName]" ne $pin_name } {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr cleared_now
    }
    puts "eco: fallback used, route attempt $attempt stopped with DRT-1231 at $pin_name, wires of $cleared_now nets of its cell cleared"
  }
  incr routed $cleared_now
}
puts "eco: $routed nets routed in $attempt attempts"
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
puts "eco: after, [llength [limit_misses $reports/6_eco_limits_after.rpt]] pins over their slew or load limit"
puts "eco: after, [llength [slow_leaves 55.0]] leaf buffers with register clock slew over 55 ps"
read_sdc $::env(FLOW_SDC)
clock_balance::report_outliers "eco: after,"
puts [format "eco: after, func setup %.1f/%.1f ps, func hold %.1f/%.1f ps, shift setup %.1f/%.1f ps, shift hold %.1f/%.1f ps (slow/fast)" \
  $func_setup_slow $func_setup_fast $func_hold_slow $func_hold_fast \
  $shift_setup_slow $shift_setup_fast $shift_hold_slow $shift_hold_fast]
