# Port register clock arrivals and register clock slew at one corner
#
# A diagnostic for the clock tree, not a check: it lists the port
# registers furthest from their clock's register mean, the clock gate or
# tap that each hangs on, and the register clock pins with the slowest
# edges with the driver of their net. OWN_ODB names the database, OWN_CORNER
# the corner (SS, TT or FF), OWN_SPEF the parasitics (estimated from
# placement when unset), OWN_COUNT the number of lines in each list.
set read_timing_libraries 1
if { [info exists ::env(OWN_CORNER)] && $::env(OWN_CORNER) ne "" } {
  set timing_corner $::env(OWN_CORNER)
}
source [file dirname [info script]]/read_layout.tcl
set count 40
if { [info exists ::env(OWN_COUNT)] && $::env(OWN_COUNT) ne "" } {
  set count $::env(OWN_COUNT)
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set spef [own_input OWN_SPEF]
if { $spef ne "" } {
  puts "port_clock_report: corner $timing_corner, parasitics from $spef"
  read_spef $spef
} else {
  puts "port_clock_report: corner $timing_corner, wires estimated from placement, clock wires on M5"
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Register arrivals as the constraints' port budgets count them
# The constraints source sign-off's helper for the mean clock arrival, whose
# measure gives each register's latency midway between its early and late
# arrival, edges of both senses, at the loaded corner.
proc register_arrivals { clock } {
  lassign [::clock_arrival::measure $clock] name pins means
  set found [dict create]
  dict for {pin corners} $pins {
    dict for {corner seconds} $corners {
      dict set found [sta::get_full_name $pin] [sta::time_sta_ui $seconds]
    }
  }
  return $found
}

# The clock gate or, for an ungated register, the root net above a pin
proc gate_of { pin } {
  set current $pin
  for { set level 0 } { $level < 32 } { incr level } {
    set net [get_nets -quiet -of_objects $current]
    if { $net eq "" } {
      return "(none)"
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if { $driver eq "" } {
      return "port [get_full_name $net]"
    }
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    if { ![string match BUF* $ref] } {
      return "[get_full_name $cell] ($ref)"
    }
    set current [get_pins -of_objects $cell -filter "direction==input"]
  }
  return "(deep)"
}

set port_cells [dict create]
foreach cell [concat [get_fanout -flat -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
                [get_fanin -flat -to [all_outputs] -startpoints_only -only_cells]] {
  dict set port_cells [get_full_name $cell] 1
}

foreach clock {clk hclk} {
  set values {}
  set port_pins {}
  dict for {name arrival} [register_arrivals $clock] {
    lappend values $arrival
    set pin [get_pins $name]
    if { [dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]] } {
      lappend port_pins [list $arrival $pin]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set offsets {}
  set groups [dict create]
  foreach entry $port_pins {
    lassign $entry arrival pin
    set offset [expr {$arrival - $mean}]
    set gate [gate_of $pin]
    lappend offsets [list $offset [get_full_name $pin] $gate]
    dict lappend groups $gate $offset
  }
  set offsets [lsort -real -index 0 $offsets]
  set low [lindex $offsets 0 0]
  set high [lindex $offsets end 0]
  puts [format "port_clock_report: %s registers %d, mean %.1f ps, from %+.1f to %+.1f ps of it; port registers %d, from %+.1f to %+.1f ps" \
    $clock [llength $values] $mean [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}] \
    [llength $offsets] $low $high]
  puts "port_clock_report: $clock latest port registers"
  foreach entry [lrange [lreverse $offsets] 0 [expr {$count - 1}]] {
    puts [format "  %+7.1f  %s  %s" {*}$entry]
  }
  puts "port_clock_report: $clock earliest port registers"
  foreach entry [lrange $offsets 0 [expr {min($count, 10) - 1}]] {
    puts [format "  %+7.1f  %s  %s" {*}$entry]
  }
  puts "port_clock_report: $clock port registers by clock gate (count, least, most)"
  set rows {}
  dict for {gate list} $groups {
    lappend rows [list [tcl::mathfunc::max {*}$list] [tcl::mathfunc::min {*}$list] [llength $list] $gate]
  }
  foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row most least number gate
    puts [format "  %4d  %+7.1f  %+7.1f  %s" $number $least $most $gate]
  }
}

# Slowest clock edges at register clock pins
set slews {}
foreach pin [all_registers -clock_pins] {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if { $slew ne "" && $slew > $worst } {
      set worst $slew
    }
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  set driver_text "(port)"
  if { $driver ne "" } {
    set cell [get_cells -of_objects $driver]
    set driver_text "[get_full_name $cell] ([get_property $cell ref_name], [llength [get_pins -of_objects $net -filter direction==input]] loads)"
  }
  lappend slews [list $worst [get_full_name $pin] $driver_text]
}
set slews [lsort -real -decreasing -index 0 $slews]
puts "port_clock_report: slowest register clock edges"
foreach entry [lrange $slews 0 [expr {$count - 1}]] {
  puts [format "  %6.1f  %s  %s" {*}$entry]
}
