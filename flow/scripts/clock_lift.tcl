# Late clock sinks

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

# Move late sinks up the tree
# A sink is a port register's clock pin, a register clock pin over the
# insertion cap, or the clock pin of a macro's gate judged by the macro pins
# behind it. One that arrives more than 20 ps after its clock's register
# mean is moved, in one step, to the input net of the buffer up its chain
# whose arrival brings it nearest the mean. Only buffers are passed, so no
# sink leaves its clock gate, and other registers stay where the tree
# builder put them.
proc lift_late_sinks { rounds cap } {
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
          if { abs($estimate - $mean) < $best_error } {
            set best $input
            set best_error [expr {abs($estimate - $mean)}]
          }
          set current $input
        }
        if { $best ne "" } {
          lappend moves [list $pin $best]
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
