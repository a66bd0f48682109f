# Clock tree adjustments

# Return a pin's instance location in um
proc pin_location { pin } {
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Return the distance in um from a net's driver to a pin's instance
proc tap_distance { net pin } {
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    lassign [pin_location $driver] driver_x driver_y
    lassign [pin_location $pin] sink_x sink_y
    return [expr {abs($driver_x - $sink_x) + abs($driver_y - $sink_y)}]
  }
  return 1e9
}

# Return the mean latest arrival over a list of pins
proc mean_arrival { pins } {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "" } {
      lappend values $arrival
    }
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Return the highest pin reached from a clock pin through buffers only
proc chain_top { pin } {
  set current $pin
  for { set level 0 } { $level < 32 } { incr level } {
    set input [clock_buffer_input $current]
    if { $input eq "" } {
      break
    }
    set current $input
  }
  return $current
}

# Return the clock pins of the registers that a clock reaches through buffers only
proc ungated_clock_pins { clock } {
  set found {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set current [chain_top $pin]
    set net [sta::sta_to_db_net [get_nets -of_objects $current]]
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq $clock } {
        lappend found $pin
      }
    }
  }
  return $found
}

# Take delay buffers out of the ungated register tree
# The tree builder balances the few ungated registers on clk against the
# deepest gated branch with a chain of delay buffers. After routing they
# came 25 ps after the register mean, against 3 ps in the placement
# estimate, and the allocator loop launched from them 43 ps after its
# capture. A buffer of the chain is removed while the estimated ungated
# mean stays within the given offset ahead of the register mean.
proc trim_ungated_chain { clock offset } {
  set block [ord::get_db_block]
  set removed 0
  while { 1 } {
    set ungated [ungated_clock_pins $clock]
    set register_mean [mean_arrival [all_registers -clock_pins -clock [get_clocks $clock]]]
    set ungated_mean [mean_arrival $ungated]

    # Find the lowest single-load buffer on the path of the first ungated register
    set current [lindex $ungated 0]
    set chain {}
    for { set level 0 } { $level < 32 } { incr level } {
      set input [clock_buffer_input $current]
      if { $input eq "" } {
        break
      }
      set cell [get_cells -of_objects $input]
      set output [get_pins -of_objects $cell -filter "direction==output"]
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"]
      if { [llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects [lindex $loads 0]] ref_name]] } {
        lappend chain [list $cell $input [lindex $loads 0]]
      }
      set current $input
    }
    if { [llength $chain] == 0 } {
      break
    }
    lassign [lindex $chain 0] cell input load
    set step [expr {[get_property $load arrival_max_rise] - [get_property $input arrival_max_rise]}]
    puts [format "cts: %s ungated registers %d, mean %.1f ps against %.1f ps, next chain buffer %s %.1f ps" \
      $clock [llength $ungated] $ungated_mean $register_mean [get_full_name $cell] $step]
    if { $ungated_mean - $step < $register_mean - $offset } {
      break
    }

    # Join the buffer's load to its input net and remove it
    set inst [sta::sta_to_db_inst $cell]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set load_iterm [sta::sta_to_db_pin $load]
    $load_iterm disconnect
    $load_iterm connect $input_net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr removed
    estimate_parasitics -placement
  }
  return $removed
}

# Put a new clock buffer between a net and some of its loads
# insert_buffer stopped with a segmentation fault on the tree's nets, so the
# buffer is made in the database.
proc insert_clock_buffer { net pins master_name location } {
  global clock_buffer_count
  if { ![info exists clock_buffer_count] } {
    set clock_buffer_count 0
  }
  set block [ord::get_db_block]
  set name clkadjust_$clock_buffer_count
  incr clock_buffer_count
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  lassign $location x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $new_net
  }
  return $name
}

# Give far ungated registers a leaf buffer of their own
# The tree builder puts a few sinks along the die edges on leaf nets that
# reach up to 120 um, whose slew at TT was 92 ps against 60 ps. Sinks more
# than the given distance from their driver are grouped within a square of
# twice that distance, and each group gets a buffer at its centre. The
# buffer is fed from the leaf buffer's input net, beside the leaf buffer,
# so that the group keeps the leaf's arrival.
proc split_far_sinks { clock distance } {
  set block [ord::get_db_block]
  set added 0
  set nets [dict create]
  foreach pin [ungated_clock_pins $clock] {
    set net [get_nets -of_objects $pin]
    if { [tap_distance $net $pin] > $distance } {
      dict lappend nets [sta::sta_to_db_net $net] $pin
    }
  }
  dict for {net pins} $nets {
    set remaining $pins
    while { [llength $remaining] > 0 } {
      set seed [lindex $remaining 0]
      lassign [pin_location $seed] seed_x seed_y
      set group {}
      set rest {}
      foreach pin $remaining {
        lassign [pin_location $pin] x y
        if { abs($x - $seed_x) <= $distance && abs($y - $seed_y) <= $distance } {
          lappend group $pin
        } else {
          lappend rest $pin
        }
      }
      set remaining $rest
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $group {
        lassign [pin_location $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      set cell [expr {[llength $group] > 8 ? "BUFx6f_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_SL"}]
      set feed $net
      set leaf_input [clock_buffer_input [lindex $group 0]]
      if { $leaf_input ne "" } {
        set feed [sta::sta_to_db_net [get_nets -of_objects $leaf_input]]
      }
      insert_clock_buffer $feed $group $cell $centre
      puts [format "cts: %s, %d far sinks, %s at %.1f %.1f" [$net getName] [llength $group] $cell {*}$centre]
      incr added
    }
  }
  return $added
}

# Return the latest arrivals of each clock gate's port registers
# The result maps a gate's name to the arrivals of the port registers that
# it reaches through buffers only.
proc gate_port_arrivals { clock } {
  set gates [dict create]
  set clock_registers [dict create]
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    dict set clock_registers [get_full_name $cell] 1
  }
  foreach cell [concat [get_fanout -flat -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
                  [get_fanin -flat -to [all_outputs] -startpoints_only -only_cells]] {
    set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
    if { [llength $pin] != 1 || [get_property $pin arrival_max_rise] eq "" } {
      continue
    }
    if { ![dict exists $clock_registers [get_full_name $cell]] } {
      continue
    }
    set current [chain_top $pin]
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $current] -filter "direction==output"] {
      set gate [get_cells -of_objects $driver]
      if { [string match ICG* [get_property $gate ref_name]] } {
        dict lappend gates [get_full_name $gate] [get_property $pin arrival_max_rise]
      }
    }
  }
  return $gates
}

# Put a delay buffer ahead of clock gates whose port registers come early
# The port registers must stay within 30 ps of the register mean, and the
# gated branches of some output ports arrive 20 to 29 ps early.
proc delay_early_gates { clock offset } {
  set register_mean [mean_arrival [all_registers -clock_pins -clock [get_clocks $clock]]]
  set added 0
  dict for {gate_name arrivals} [gate_port_arrivals $clock] {
    set gate_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if { $gate_mean > $register_mean - $offset } {
      continue
    }
    set clock_pin [get_pins -of_objects [get_cells $gate_name] -filter "lib_pin_name==CLK"]
    insert_clock_buffer [sta::sta_to_db_net [get_nets -of_objects $clock_pin]] [list $clock_pin] \
      BUFx4_ASAP7_75t_SL [pin_location $clock_pin]
    puts [format "cts: %s, %d port registers %.1f ps before the mean, delayed" $gate_name [llength $arrivals] [expr {$register_mean - $gate_mean}]]
    incr added
  }
  return $added
}

# Move the clock pin of a gate whose port registers come late up the tree
# The tree builder can put a gate at the end of a chain of delay buffers,
# and port 5's output data registers then came 34 ps after the register
# mean (placement estimate at SS), the latest port registers of the block.
# Moving registers out from under their gate one by one loaded the gate's
# own output and made the rest later. A gate whose port registers' mean
# is more than the given offset after the register mean is joined instead
# to the input net of the buffer up its chain whose arrival brings that
# mean nearest the register mean, within the given distance of the gate.
# Only buffers are passed, so the gate keeps its clock.
proc advance_late_gates { clock offset max_distance } {
  set register_mean [mean_arrival [all_registers -clock_pins -clock [get_clocks $clock]]]
  set moved 0
  dict for {gate_name arrivals} [gate_port_arrivals $clock] {
    set gate_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if { $gate_mean <= $register_mean + $offset } {
      continue
    }
    set clock_pin [get_pins -of_objects [get_cells $gate_name] -filter "lib_pin_name==CLK"]
    set own [get_property $clock_pin arrival_max_rise]
    set best ""
    set best_error [expr {abs($gate_mean - $register_mean)}]
    set current $clock_pin
    for { set level 0 } { $level < 16 } { incr level } {
      set input [clock_buffer_input $current]
      if { $input eq "" } {
        break
      }
      set estimate [expr {$gate_mean - ($own - [get_property $input arrival_max_rise])}]
      set near [expr {[tap_distance [get_nets -of_objects $input] $clock_pin] <= $max_distance}]
      if { $near && abs($estimate - $register_mean) < $best_error } {
        set best $input
        set best_error [expr {abs($estimate - $register_mean)}]
        set best_offset [expr {$estimate - $register_mean}]
      }
      set current $input
    }
    if { $best eq "" } {
      puts [format "cts: %s, %d port registers %.1f ps after the mean, no nearer tap" $gate_name [llength $arrivals] [expr {$gate_mean - $register_mean}]]
      continue
    }
    set iterm [sta::sta_to_db_pin $clock_pin]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net [get_nets -of_objects $best]]
    puts [format "cts: %s, %d port registers %.1f ps after the mean, moved to %s, %+.1f ps estimated there" $gate_name \
      [llength $arrivals] [expr {$gate_mean - $register_mean}] [get_full_name [get_nets -of_objects $best]] $best_offset]
    incr moved
  }
  return $moved
}

# Return the input pin of the buffer that drives a pin's net, or nothing
proc clock_buffer_input { pin } {
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    if { ![string match BUF* [get_property $cell ref_name]] } {
      return ""
    }
    return [get_pins -quiet -of_objects $cell -filter "direction==input"]
  }
  return ""
}

# Return the clock pin of a macro pin's clock gate, or nothing
proc macro_gate_clock { macro_pin } {
  set net [get_nets -quiet -of_objects $macro_pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction==input"] {
      if { [get_property $input lib_pin_name] eq "CLK" } {
        return $input
      }
    }
  }
  return ""
}

# Return whether a clock gate drives a net
proc gate_output { net } {
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    if { [string match ICG* [get_property [get_cells -of_objects $driver] ref_name]] } {
      return 1
    }
  }
  return 0
}

# Move late sinks up the tree
# A sink is a port register's clock pin, a register clock pin over the
# insertion cap, or the clock pin of a macro's gate judged by the macro pins
# behind it. One that arrives more than 20 ps after its clock's register
# mean is moved, in one step, to the input net of the buffer up its chain
# whose arrival brings it nearest the mean. Only buffers are passed, so no
# sink leaves its clock gate, and other registers stay where the tree
# builder put them. A tap qualifies only within the given distance of the
# sink, because sinks joined to a distant tap had a clock slew of 132 ps at
# TT, against 60 ps. A tap takes at most per_net moved sinks in all rounds,
# because 100 moved sinks on one clock gate's output gave a clock slew of
# 471 to 574 ps at SS. A clock gate's output is no tap: eight registers
# moved onto port 5's output data gate read 108 ps of slew at SS and made
# the gate later for the registers left behind its leaf buffers, so a late
# gate is moved as a whole (advance_late_gates).
proc lift_late_sinks { rounds cap max_distance per_net } {
  set port_registers [dict create]
  foreach cell [concat [get_fanout -flat -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
                  [get_fanin -flat -to [all_outputs] -startpoints_only -only_cells]] {
    dict set port_registers [get_full_name $cell] 1
  }
  set macro_sinks [dict create]
  foreach cell [get_cells -quiet -filter "ref_name==fakeregfile_128x64"] {
    foreach name {wclk rclk} {
      set macro_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name==$name"]
      set gate_clock [macro_gate_clock $macro_pin]
      if { $gate_clock ne "" } {
        dict lappend macro_sinks [get_full_name $gate_clock] $macro_pin
      }
    }
  }
  set moved_total 0
  set net_moves [dict create]
  for { set round 1 } { $round <= $rounds } { incr round } {
    set moves {}
    foreach clock {clk hclk} {
      set pins [all_registers -clock_pins -clock [get_clocks $clock]]
      set values {}
      foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if { $arrival ne "" } {
          lappend values $arrival
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

      # Collect the late sinks with the pin that moves
      set late {}
      foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if { $arrival eq "" || $arrival <= $mean + 20.0 } {
          continue
        }
        if { $arrival > $cap || [dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]] } {
          lappend late [list $pin $arrival]
        }
      }
      if { $clock eq "clk" } {
        foreach gate_name [dict keys $macro_sinks] {
          set worst ""
          foreach macro_pin [dict get $macro_sinks $gate_name] {
            set arrival [get_property $macro_pin arrival_max_rise]
            if { $arrival ne "" && ($worst eq "" || $arrival > $worst) } {
              set worst $arrival
            }
          }
          if { $worst ne "" && $worst > $mean + 20.0 } {
            lappend late [list [get_pins $gate_name] $worst]
          }
        }
      }

      # Pick the buffer input that brings each one nearest the mean
      foreach entry $late {
        lassign $entry pin sink_arrival
        set own [get_property $pin arrival_max_rise]
        set best ""
        set best_error [expr {abs($sink_arrival - $mean)}]
        set current $pin
        for { set level 0 } { $level < 16 } { incr level } {
          set input [clock_buffer_input $current]
          if { $input eq "" } {
            break
          }
          set estimate [expr {$sink_arrival - ($own - [get_property $input arrival_max_rise])}]
          set near [expr {[tap_distance [get_nets -of_objects $input] $pin] <= $max_distance}]
          if { $near && ![gate_output [get_nets -of_objects $input]] && abs($estimate - $mean) < $best_error } {
            set best $input
            set best_error [expr {abs($estimate - $mean)}]
          }
          set current $input
        }
        if { $best ne "" } {
          set target [get_full_name [get_nets -of_objects $best]]
          set count 0
          if { [dict exists $net_moves $target] } {
            set count [dict get $net_moves $target]
          }
          if { $count < $per_net } {
            dict set net_moves $target [expr {$count + 1}]
            lappend moves [list $pin $best]
          }
        }
      }
      puts [format "cts: lift round %d, %s register mean %.1f ps, %d late sinks" $round $clock $mean [llength $late]]
    }

    # Reconnect in the database
    foreach move $moves {
      lassign $move pin input
      set iterm [sta::sta_to_db_pin $pin]
      set net [sta::sta_to_db_net [get_nets -of_objects $input]]
      $iterm disconnect
      $iterm connect $net
    }
    puts "cts: lift round $round moved [llength $moves] sinks"
    incr moved_total [llength $moves]
    if { [llength $moves] == 0 } {
      break
    }
    estimate_parasitics -placement
  }
  return $moved_total
}
