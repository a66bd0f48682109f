# Functional ECO: patch, placement and timing repair
set flow_corners {slow fast}
source [file dirname [info script]]/eco_common.tcl
package require json

puts "eco: reading $start_odb"
read_db $start_odb
set block [ord::get_db_block]
set db [ord::get_db]

# Time the release database with its own parasitics
foreach corner $flow_corners {
  read_spef -corner $corner [file rootname $start_odb].spef
}
set ::clock_tree_built 1
prepare_timing
set_propagated_clock [all_clocks]
set before [timing_summary]
puts [timing_line before $before]
set stream [open $reports/6_eco_before.txt w]
puts $stream $before
close $stream

# Record the start cells and nets
set start_nets [net_shapes $block]
set stream [open $results/6_eco_start_cells.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $stream [list [$inst getName] [$master getName] [$master getType] {*}[$inst getLocation] [$inst getOrient]]
}
close $stream

# Take the fill out and lock every placed cell
# The fill is put back under its own names after routing wherever no new
# cell took its place.
remove_fillers
set held [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set held [$inst getName] [[$inst getMaster] getName]
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
global_route -start_incremental

# Read the patch
set stream [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $stream]]
close $stream
if { [dict get $patch prefix] ne $eco_prefix } {
  error "eco: the patch has prefix [dict get $patch prefix], not $eco_prefix"
}

# Create the new nets and cells
foreach name [dict get $patch nets] {
  if { [$block findNet $name] ne "NULL" } {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $block $name
}
set added {}
foreach cell [dict get $patch cells] {
  set name [dict get $cell name]
  set master [$db findMaster [dict get $cell master]]
  if { $master eq "NULL" } {
    error "eco: no master [dict get $cell master] for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if { $inst eq "NULL" } {
    error "eco: cell $name exists already"
  }
  dict for {pin net_name} [dict get $cell pins] {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      error "eco: $name has no pin $pin"
    }
    $iterm connect [find_object net $net_name]
  }
  lappend added $inst
}
puts "eco: [llength $added] cells and [llength [dict get $patch nets]] nets added"

# Rewire the changed registers
foreach register [dict get $patch registers] {
  set inst [find_object cell [dict get $register name]]
  set iterm [$inst findITerm [dict get $register pin]]
  set old_net [$iterm getNet]
  if { $old_net eq "NULL" || $old_net ne [find_object net [dict get $register old_net]] } {
    error "eco: [dict get $register name] is not on [dict get $register old_net]"
  }
  $iterm disconnect
  $iterm connect [find_object net [dict get $register net]]
}
puts "eco: [llength [dict get $patch registers]] registers rewired"

# Remove the dead cells and the nets they leave without pins
set touched {}
foreach cell [dict get $patch removed] {
  set inst [find_object cell [dict get $cell name]]
  if { [[$inst getMaster] getName] ne [dict get $cell master] } {
    error "eco: [dict get $cell name] is a [[$inst getMaster] getName], not a [dict get $cell master]"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      lappend touched $net
    }
  }
  odb::dbInst_destroy $inst
}
set emptied 0
foreach net [lsort -unique $touched] {
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "eco: [llength [dict get $patch removed]] dead cells removed, $emptied nets left without pins removed"
write_db $results/6_eco_link.odb

# Place each new cell beside what it connects to
# A cell goes to the mean place of its input nets' drivers and its output
# nets' loads. Cells that only meet other new cells take their places from
# the previous round.
set placed [dict create]
for { set round 1 } { $round <= 4 } { incr round } {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst eq $inst || ([[$other getMTerm] getIoType] eq "OUTPUT") == ([[$iterm getMTerm] getIoType] eq "OUTPUT") } {
          continue
        }
        set other_name [$other_inst getName]
        if { [dict exists $held $other_name] } {
          set box [$other_inst getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        } elseif { [dict exists $placed $other_name] } {
          lassign [dict get $placed $other_name] x y
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if { $count > 0 } {
      dict set placed [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $added {
  if { ![dict exists $placed [$inst getName]] } {
    error "eco: [$inst getName] connects to no placed cell"
  }
  lassign [dict get $placed [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement
write_db $results/6_eco_place.odb

# Estimate the new wires from placement and keep the release's parasitics
# on the rest
# The release's extraction is read again over the estimates. Every start
# cell and every net whose pins did not change is dont_touch, so that repair
# works on the new cells' paths only.
estimate_parasitics -placement
foreach corner $flow_corners {
  read_spef -corner $corner [file rootname $start_odb].spef
}
set patched_nets [net_shapes $block]
set open_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lmap pin [expr {[dict exists $patched_nets $name] ? [dict get $patched_nets $name] : {}}] {lindex $pin 0}]
  set old_pins [lmap pin [expr {[dict exists $start_nets $name] ? [dict get $start_nets $name] : {}}] {lindex $pin 0}]
  if { [$net isSpecial] || ([dict exists $start_nets $name] && $pins eq $old_pins) } {
    $net setDoNotTouch 1
  } else {
    incr open_nets
  }
}
foreach inst [$block getInsts] {
  if { [dict exists $held [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
puts "eco: repair may change [llength $added] cells and $open_nets nets"
puts [timing_line "placed, estimated" [timing_summary]]

# Repair setup first, then hold with the hold cells freed
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 4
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

# Give the repair's cells and nets the ECO prefix
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $held $name] && ![string match ${eco_prefix}_* $name] } {
    $inst rename ${eco_prefix}_$name
    incr renamed
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { ![dict exists $start_nets $name] && ![string match ${eco_prefix}_* $name] && ![$net isSpecial] } {
    $net rename ${eco_prefix}_$name
  }
}
puts "eco: repair added $renamed cells"

# Legalize the new and resized cells, with the start cells locked
# New cells are legalized one site clear of their neighbours, as in the
# timing ECO, so that no routed cell gets a new cell against its pins.
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $held $name] } {
    lappend moving [sta::find_instance $name]
  } elseif { [[$inst getMaster] getName] ne [dict get $held $name] } {
    $inst setPlacementStatus PLACED
  }
}
set_placement_padding -instances $moving -left 1 -right 1
detailed_placement
set_placement_padding -instances $moving -left 0 -right 0
foreach name $locked {
  set inst [$block findInst $name]
  if { $inst ne "NULL" } {
    $inst setPlacementStatus PLACED
  }
}
global_connect
check_placement -verbose
estimate_parasitics -placement
foreach corner $flow_corners {
  read_spef -corner $corner [file rootname $start_odb].spef
}
puts [timing_line "repaired, estimated" [timing_summary]]

# Clear the wires of every net whose pins changed or moved
set after [net_shapes $block]
set changed {}
dict for {name pins} $after {
  if { ![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins } {
    lappend changed $name
    set net [$block findNet $name]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set stream [open $reports/6_eco_changed_nets.txt w]
puts $stream [join $changed \n]
close $stream
puts "eco: [llength $changed] nets changed, global route"
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt
write_db $results/6_eco_grt.odb
