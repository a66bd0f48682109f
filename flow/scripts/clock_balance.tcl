# Balance the clk registers' clock arrivals on the routed database
#
# The ECO round sources this file. Sign-off counts every register that a
# port reaches as a port register, and in mode shift scan_en reaches every
# scan flip-flop, so the port skew goal (30 ps from the mean at every
# corner) binds the whole tree there. The tree stage balances on wires
# estimated from placement; routed and extracted, the registers of release
# 1.2's first layout (run signoff-tenth) reached -48.7 to +46.4 ps of the
# mean at SS. The late ones hung on ICGx2 gates that drive six BUFx12
# leaves over up to 37 um of wire (153 ps of slew at the gate output); the
# early ones on ICGx2 gates that drive one BUFx2 leaf of six to nine
# registers.
#
# Here the arrivals are measured as sign-off measures them (the latency
# midway between early and late, from its clock_arrival helper) at both of
# the round's corners, on the final stage's parasitics. The registers are
# grouped by the cell that drives their clock pins, and each group outside
# the balance target takes one cell change a pass:
#
# - an early group: the nearest cell from its own driver up whose subtree
#   has no register on the late side of the mean takes its slower master,
#   the LVT cell of the same size, then the next smaller LVT size; a leaf
#   with no such cell above it, whose input net feeds it alone, takes a
#   delay buffer (BUFx2, LVT) at its input;
# - a late group: its clock gate, if the gate's subtree has no register on
#   the early side of the mean, then its own driver, then the cells further
#   up, take the faster master, the SLVT cell of the same size, then the
#   next larger SLVT size.
#
# A change that leaves its group no closer to the mean, moves it past the
# other side of the target, or raises an early group's clock slew over the
# tree's 50 ps at SS is taken back, and that cell is left alone. Resized
# cells keep their nets and parasitics until the round routes and extracts
# again; a delay buffer's two short nets are unextracted until then.

namespace eval clock_balance {
  variable target 24.0
  variable slew_limit 50.0
  variable corner slow
  variable buffer_sizes {2 3 4 5 6f 8 10 12 16f 24}
  variable gate_sizes {1 2 3 4 5}
  variable delay_master BUFx2_ASAP7_75t_L
}

# Register clock pin offsets from the mean at each corner, in ps
# Returns {corner {pin_name offset}}.
proc clock_balance::offsets { } {
  lassign [::clock_arrival::measure clk] name pins means
  set found [dict create]
  dict for {pin corners} $pins {
    dict for {corner seconds} $corners {
      dict set found $corner [sta::get_full_name $pin] \
        [sta::time_sta_ui [expr {$seconds - [dict get $means $corner]}]]
    }
  }
  return $found
}

# The cell driving a pin's net, or "" for a port
proc clock_balance::driver_of { pin } {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if { $driver eq "" } {
    return ""
  }
  return [get_cells -of_objects $driver]
}

proc clock_balance::clock_input { cell } {
  if { [string match ICG* [get_property $cell ref_name]] } {
    return [get_pins [get_full_name $cell]/CLK]
  }
  return [get_pins -of_objects $cell -filter "direction==input"]
}

# Name, size and flavour of a buffer or clock gate master
proc clock_balance::parse { master } {
  if { [regexp {^(BUF|ICG)x(\d+f?)_ASAP7_75t_(SL|L)$} $master -> kind size flavour] } {
    return [list $kind $size $flavour]
  }
  return {}
}

proc clock_balance::sizes { kind } {
  variable buffer_sizes
  variable gate_sizes
  return [expr {$kind eq "BUF" ? $buffer_sizes : $gate_sizes}]
}

# The next master in a direction, or "" at the end
# Slower: the LVT cell of the same size, then the next smaller LVT size.
# Faster: the SLVT cell of the same size, then the next larger SLVT size.
proc clock_balance::step { master direction } {
  set parsed [parse $master]
  if { $parsed eq "" } {
    return ""
  }
  lassign $parsed kind size flavour
  lassign [expr {$direction eq "slower" ? {L -1} : {SL 1}}] goal offset
  if { $flavour ne $goal } {
    return ${kind}x${size}_ASAP7_75t_$goal
  }
  set at [lsearch [sizes $kind] $size]
  if { $at < 0 } {
    return ""
  }
  incr at $offset
  if { $at < 0 || $at >= [llength [sizes $kind]] } {
    return ""
  }
  return ${kind}x[lindex [sizes $kind] $at]_ASAP7_75t_$goal
}
proc clock_balance::slower { master } {
  return [step $master slower]
}
proc clock_balance::faster { master } {
  return [step $master faster]
}

# Worst clock slew at the register clock pins of a group, in ps
proc clock_balance::group_slew { pins } {
  set worst 0.0
  foreach name $pins {
    set pin [get_pins $name]
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if { $slew ne "" && $slew > $worst } {
        set worst $slew
      }
    }
  }
  return $worst
}

# Whether no load of a cell's output is a clock buffer or gate
proc clock_balance::drives_registers_only { cell } {
  set output [get_pins -of_objects $cell -filter "direction==output"]
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
    if { [regexp {^(BUF|ICG|INV|HB)} [get_property [get_cells -of_objects $pin] ref_name]] } {
      return 0
    }
  }
  return 1
}

# Group the registers by the cell driving their clock pin
# Returns {driver {pins ancestors}}, the ancestors being the cells above
# the driver up to the root, nearest first.
proc clock_balance::groups { offsets } {
  variable corner
  set found [dict create]
  dict for {name offset} [dict get $offsets $corner] {
    set driver [driver_of [get_pins $name]]
    if { $driver eq "" } {
      continue
    }
    set key [get_full_name $driver]
    if { ![dict exists $found $key] } {
      set ancestors {}
      set cell $driver
      for { set level 0 } { $level < 16 } { incr level } {
        set cell [driver_of [lindex [clock_input $cell] 0]]
        if { $cell eq "" } {
          break
        }
        lappend ancestors [get_full_name $cell]
      }
      dict set found $key [list {} $ancestors]
    }
    dict set found $key [list [concat [lindex [dict get $found $key] 0] [list $name]] [lindex [dict get $found $key] 1]]
  }
  return $found
}

# Least and most offset of a list of pins over every corner
proc clock_balance::span { offsets pins } {
  set low 1e9
  set high -1e9
  dict for {corner values} $offsets {
    foreach name $pins {
      set value [dict get $values $name]
      set low [expr {min($low, $value)}]
      set high [expr {max($high, $value)}]
    }
  }
  return [list $low $high]
}

# The change for a group outside the target, or {} when it has none
# An early group takes the nearest cell, from its own driver up, with a
# slower master and no register under it on the late side of the mean. A
# late group takes its driver's clock gate first, since a gate that drives
# several leaves over long wires sets their edge, then its own driver, then
# the cells further up, each with a faster master and no register under it
# on the early side.
proc clock_balance::choose { driver ancestors direction under offsets left_alone } {
  variable delay_master
  set candidates {}
  if { $direction eq "early" } {
    if { [drives_registers_only [get_cells $driver]] } {
      lappend candidates $driver
    }
    lappend candidates {*}$ancestors
  } else {
    set parent [lindex $ancestors 0]
    if { $parent ne "" && [string match ICG* [get_property [get_cells $parent] ref_name]] } {
      lappend candidates $parent
    }
    if { [drives_registers_only [get_cells $driver]] } {
      lappend candidates $driver
    }
    lappend candidates {*}[lrange $ancestors 1 end]
  }
  foreach name $candidates {
    if { [dict exists $left_alone $name] } {
      continue
    }
    set master [get_property [get_cells $name] ref_name]
    set next [expr {$direction eq "early" ? [slower $master] : [faster $master]}]
    if { $next eq "" } {
      continue
    }
    lassign [span $offsets [dict get $under $name]] low high
    if { ($direction eq "early" && $high < 0) || ($direction eq "late" && $low > 0) } {
      return [list $name $master $next]
    }
  }
  # An early leaf with no slower cell above it takes a delay buffer at its
  # input, where its input net feeds it alone
  if { $direction eq "early" && ![dict exists $left_alone $driver] && [drives_registers_only [get_cells $driver]] } {
    set input [lindex [clock_input [get_cells $driver]] 0]
    set loads [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==input"]
    if { [llength $loads] == 1 && [string match BUF* [get_property [get_cells $driver] ref_name]] \
      && [[ord::get_db_block] findInst clkdelay_$driver] eq "NULL" } {
      return [list $driver insert $delay_master]
    }
  }
  return {}
}

# Put a delay buffer in front of a leaf, beside it, and take it out again
proc clock_balance::insert_delay { name master } {
  set block [ord::get_db_block]
  set leaf [$block findInst $name]
  set input [$leaf findITerm A]
  set net [$input getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkdelay_$name]
  set location [$leaf getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block clkdelay_${name}_net]
  $new_net setSigType CLOCK
  $input disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  $input connect $new_net
}
proc clock_balance::remove_delay { name } {
  set block [ord::get_db_block]
  set leaf [$block findInst $name]
  set inst [$block findInst clkdelay_$name]
  set net [[$inst findITerm A] getNet]
  set new_net [[$inst findITerm Y] getNet]
  [$leaf findITerm A] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $new_net
  [$leaf findITerm A] connect $net
}

# Balance; returns the number of cell changes kept
proc clock_balance::run { label { passes 10 } } {
  variable target
  variable slew_limit
  set offsets [offsets]
  set left_alone [dict create]
  set done [dict create]
  set kept 0
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    set groups [groups $offsets]
    # Registers under each cell of the tree
    set under [dict create]
    dict for {driver entry} $groups {
      lassign $entry pins ancestors
      foreach cell [concat [list $driver] $ancestors] {
        dict lappend under $cell {*}$pins
      }
    }
    set moves {}
    dict for {driver entry} $groups {
      lassign $entry pins ancestors
      if { [dict exists $done $driver] } {
        continue
      }
      lassign [span $offsets $pins] low high
      if { $low < -$target && $high < $target } {
        set direction early
      } elseif { $high > $target && $low > -$target } {
        set direction late
      } else {
        continue
      }
      set move [choose $driver $ancestors $direction $under $offsets $left_alone]
      if { $move eq "" } {
        dict set done $driver 1
        continue
      }
      # One change a cell a pass; a change above a group serves the others under it
      if { [lsearch -index 0 $moves [lindex $move 0]] < 0 } {
        lappend moves [concat $move [list $driver $direction $low $high]]
      }
    }
    if { [llength $moves] == 0 } {
      break
    }
    foreach move $moves {
      lassign $move cell_name from to
      if { $from eq "insert" } {
        insert_delay $cell_name $to
      } else {
        replace_cell [get_cells $cell_name] $to
      }
    }
    set offsets_after [offsets]
    # Take back what overshot, made its group worse or broke the slew limit
    set undone 0
    foreach move $moves {
      lassign $move cell_name from to driver direction low high
      set pins [dict get $under $driver]
      lassign [span $offsets_after $pins] new_low new_high
      set worst_before [expr {max(-$low, $high)}]
      set worst_after [expr {max(-$new_low, $new_high)}]
      set reason ""
      if { $worst_after >= $worst_before - 0.5 } {
        set reason "no gain"
      } elseif { $direction eq "late" && $new_low < -$target } {
        set reason "overshot"
      } elseif { $direction eq "early" && $new_high > $target } {
        set reason "overshot"
      } elseif { $direction eq "early" && [group_slew [dict get $under $cell_name]] > $slew_limit } {
        set reason "clock slew"
      }
      if { $reason ne "" && $from eq "insert" } {
        remove_delay $cell_name
        dict set left_alone $cell_name 1
        incr undone
        puts [format "%s clock balance: delay buffer at %s taken out (%s, from %+.1f/%+.1f to %+.1f/%+.1f ps)" \
          $label $cell_name $reason $low $high $new_low $new_high]
      } elseif { $reason ne "" } {
        replace_cell [get_cells $cell_name] $from
        dict set left_alone $cell_name 1
        incr undone
        puts [format "%s clock balance: %s back to %s (%s, group of %s from %+.1f/%+.1f to %+.1f/%+.1f ps)" \
          $label $cell_name $from $reason $driver $low $high $new_low $new_high]
      }
    }
    if { $undone > 0 } {
      set offsets [offsets]
    } else {
      set offsets $offsets_after
    }
    incr kept [expr {[llength $moves] - $undone}]
    lassign [span $offsets [dict keys [dict get $offsets slow]]] low high
    puts [format "%s clock balance: pass %d, %d cell changes, %d taken back, registers from %+.1f to %+.1f ps of the mean" \
      $label $pass [llength $moves] $undone $low $high]
  }
  return $kept
}

# List the groups still outside the target, with their driver and its parent
proc clock_balance::report_outliers { label } {
  variable target
  set offsets [offsets]
  set groups [groups $offsets]
  set rows {}
  dict for {driver entry} $groups {
    lassign $entry pins ancestors
    set parent [lindex $ancestors 0]
    lassign [span $offsets $pins] low high
    if { $low < -$target || $high > $target } {
      set parent_master ""
      if { $parent ne "" } {
        set parent_master [get_property [get_cells $parent] ref_name]
      }
      lappend rows [list $low $high [llength $pins] $driver [get_property [get_cells $driver] ref_name] $parent $parent_master]
    }
  }
  foreach row [lsort -real -index 0 $rows] {
    puts [format "%s clock balance: %+.1f to %+.1f ps, %d registers on %s (%s) under %s (%s)" $label {*}$row]
  }
  lassign [span $offsets [dict keys [dict get $offsets slow]]] low high
  puts [format "%s clock balance: registers from %+.1f to %+.1f ps of the mean, %d groups outside %.1f ps" \
    $label $low $high [llength $rows] $target]
  return [llength $rows]
}
