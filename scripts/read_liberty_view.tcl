# Liberty view read-back and timing of the block as a cell
set corner $::env(VIEW_CORNER)
set work $::env(READBACK_WORK)
read_liberty $::env(VIEW_LIB)

# Check the library holds the block alone
set library [sta::find_liberty xbar_$corner]
if { $library eq "NULL" } {
  error "readback: no library xbar_$corner in $::env(VIEW_LIB)"
}
set cells [get_lib_cells xbar_$corner/*]
if { [llength $cells] != 1 || [get_name [lindex $cells 0]] ne "xbar" } {
  error "readback: xbar_$corner holds [llength $cells] cells, not xbar alone"
}
set cell [lindex $cells 0]

# Count pins and arcs
set pins {}
set ports {}
set declarations {}
set connections {}
set iterator [$cell liberty_port_iterator]
while { [$iterator has_next] } {
  set port [$iterator next]
  set name [get_name $port]
  lappend ports $name
  set direction [sta::liberty_port_direction $port]
  if { [$port is_bus] } {
    set members [sta::port_members $port]
    foreach member $members {
      lappend pins [get_name $member]
    }
    regexp {\[(\d+)\]$} [get_name [lindex $members 0]] -> first
    regexp {\[(\d+)\]$} [get_name [lindex $members end]] -> last
    lappend declarations "  $direction \[$first:$last\] $name;"
  } else {
    lappend pins $name
    lappend declarations "  $direction $name;"
  }
  lappend connections ".$name\($name\)"
}
$iterator finish

set roles {}
set arcs 0
foreach arc_set [$cell timing_arc_sets] {
  foreach arc [$arc_set timing_arcs] {
    dict incr roles [$arc role]
    incr arcs
  }
}
puts "readback: Liberty xbar_$corner, 1 cell xbar, [llength $pins] pins, [llength [$cell timing_arc_sets]] arc sets, $arcs arcs"
dict for {role count} $roles {
  puts "readback:   $count $role arcs"
}
foreach needed {setup hold} {
  if { ![dict exists $roles $needed] } {
    error "readback: xbar_$corner has no $needed arcs"
  }
}

# Compare the pins with the LEF abstract's
set lef_pins [split [string trim [read [open $::env(PIN_LIST)]]] \n]
set missing {}
set extra {}
foreach pin $lef_pins {
  if { $pin ni $pins } { lappend missing $pin }
}
foreach pin $pins {
  if { $pin ni $lef_pins } { lappend extra $pin }
}
if { [llength $missing] || [llength $extra] } {
  error "readback: Liberty and LEF pins differ, [llength $missing] only in the LEF ([lrange $missing 0 4]), [llength $extra] only in the Liberty ([lrange $extra 0 4])"
}
puts "readback:   pins match the [llength $lef_pins] of the LEF abstract"

# Write a wrapper that instantiates the block
set wrapper $work/xbar_wrap_$corner.v
set file [open $wrapper w]
puts $file "module xbar_wrap ([join $ports ", "]);"
puts $file [join $declarations \n]
puts $file "  xbar u_xbar ([join $connections ", "]);"
puts $file "endmodule"
close $file

# Time the cell against the mode's constraints
read_verilog $wrapper
link_design xbar_wrap
read_sdc $::env(VIEW_SDC)
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
puts "readback:   clocks $clocks"
if { ![llength $clocks] } {
  error "readback: the constraints define no clock"
}
report_checks -path_delay max -format end -group_path_count 2
report_checks -path_delay min -format end -group_path_count 2
foreach {side label} {max setup min hold} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if { ![string is double -strict $slack] || abs($slack) > 1e20 } {
    error "readback: no $label path through xbar_$corner could be timed"
  }
  puts [format "readback:   %s slack %.1f ps" $label $slack]
}
