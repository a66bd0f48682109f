# Scan chain stitching by location
set block [ord::get_db_block]

proc net_of_port { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    error "no port $name"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Remove a net without loads and the cells that only drove it
proc remove_unloaded { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne $net && [$output getNet] ne "NULL" } {
        return
      }
    }
    lappend drivers $inst
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
}

proc flop_location { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort flops by domain
set flops_of [dict create clk {} hclk {}]
foreach clock {clk hclk} {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      dict lappend flops_of $clock $inst
    }
  }
}
set domain [dict create]
dict for {clock insts} $flops_of {
  foreach inst $insts {
    if { [dict exists $domain $inst] } {
      error "[$inst getName] is clocked by both clocks"
    }
    dict set domain $inst $clock
  }
}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain $inst] } {
    error "[$inst getName] has no clock"
  }
}

# Find first synchroniser stages
# A flop whose D comes from a flop of the other clock, through buffers and
# inverters at most, must not end a chain, because its scan output would
# then cross the clocks untimed.
proc source_flop { net } {
  while { $net ne "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    if { [string match SDFH* [[$driver getMaster] getName]] } {
      return $driver
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set first_stage [dict create]
dict for {inst clock} $domain {
  set driver [source_flop [[$inst findITerm D] getNet]]
  if { $driver ne "" && [dict get $domain $driver] ne $clock } {
    dict set first_stage $inst 1
  }
}
puts "scan: [dict size $first_stage] first synchroniser stages"

# Order the clk flops in strips
# Chains 0 to 6 take the clk flops in seven vertical strips of equal flop
# count. Each runs up the left half of its strip and down the right half, so
# it starts and ends at the south edge, where its scan pins are.
set clk_flops {}
foreach inst [dict get $flops_of clk] {
  lappend clk_flops [concat [list $inst] [flop_location $inst]]
}
set clk_flops [lsort -integer -index 1 $clk_flops]
set band [ord::microns_to_dbu 2.16]
set chains {}
set count [llength $clk_flops]
for { set chain 0 } { $chain < 7 } { incr chain } {
  set first [expr {$chain * $count / 7}]
  set last [expr {($chain + 1) * $count / 7 - 1}]
  set strip [lrange $clk_flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set order {}
  foreach side {up down} part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] {
    set keyed {}
    foreach entry $part {
      lassign $entry inst x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $inst $row $along]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 -[expr {$side eq "up" ? "increasing" : "decreasing"}] $keyed]

    # Keep each clock gate's flops together
    # A shift path between two gated branches needs hold buffers for their
    # skew, one inside a branch seldom does. The flops of a gate are taken
    # in the order above, and the gates in the order of their first flop.
    set groups [dict create]
    foreach entry $keyed {
      set inst [lindex $entry 0]
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    dict for {clock_net insts} $groups {
      lappend order {*}$insts
    }
  }
  lappend chains $order
}

# Order the hclk flops from the scan input
set scan_in_box [[lindex [[$block findBTerm {scan_in[7]}] getBPins] 0] getBBox]
set here [list [$scan_in_box xMin] [$scan_in_box yMin]]
set left [dict get $flops_of hclk]
set order {}
while { [llength $left] > 0 } {
  set best -1
  set best_distance 0
  set index 0
  foreach inst $left {
    lassign [flop_location $inst] x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if { $best < 0 || $distance < $best_distance } {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set inst [lindex $left $best]
  lappend order $inst
  set here [flop_location $inst]
  set left [lreplace $left $best $best]
}
lappend chains $order

# End each chain on a flop with a reset
# A scan output must be known once the functional reset has acted, and it must
# not leave a first synchroniser stage, whose output would cross the clocks
# untimed. Synthesis names a flop with a synchronous reset after its $_SDFF
# cell, so the nearest such flop from the end of the chain is swapped in.
proc ends_chain { inst first_stage } {
  return [expr {![dict exists $first_stage $inst] && [string match {*$_SDFF*} [$inst getName]]}]
}

set fixed {}
foreach order $chains {
  set end [expr {[llength $order] - 1}]
  set swap $end
  while { $swap >= 0 && ![ends_chain [lindex $order $swap] $first_stage] } {
    incr swap -1
  }
  if { $swap < 0 } {
    error "a chain holds no flop with a reset outside the first synchroniser stages"
  }
  if { $swap != $end } {
    set last [lindex $order $end]
    lset order $end [lindex $order $swap]
    lset order $swap $last
  }
  lappend fixed $order
}
set chains $fixed

# Connect the chains
set scan_enable [net_of_port $block scan_en]
set report [open $reports/scan_chains.txt w]
puts $report [format "%-6s %-6s %8s %12s %10s  %s" chain clock flops wire_um crossings "last flop"]
for { set chain 0 } { $chain < 8 } { incr chain } {
  set order [lindex $chains $chain]
  set previous [net_of_port $block "scan_in\[$chain\]"]
  set wire 0
  set here {}
  set crossings 0
  set last_clock ""
  foreach inst $order {
    set clock_net [[[$inst findITerm CLK] getNet] getName]
    if { $last_clock ne "" && $clock_net ne $last_clock } {
      incr crossings
    }
    set last_clock $clock_net
    set shift_in [$inst findITerm SI]
    if { [$shift_in getNet] ne "NULL" } {
      $shift_in disconnect
    }
    $shift_in connect $previous
    set enable [$inst findITerm SE]
    if { [$enable getNet] ne $scan_enable } {
      $enable disconnect
      $enable connect $scan_enable
    }
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_net_[$inst getId]"]
      $output connect $previous
    }
    set location [flop_location $inst]
    if { $here ne {} } {
      set wire [expr {$wire + abs([lindex $location 0] - [lindex $here 0]) + abs([lindex $location 1] - [lindex $here 1])}]
    }
    set here $location
  }

  # Move the scan output off its tie
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie [$scan_out getNet]
  if { $tie ne "NULL" } {
    $scan_out disconnect
    remove_unloaded $tie
  }
  $scan_out connect $previous
  set clock [expr {$chain < 7 ? "clk" : "hclk"}]
  puts $report [format "%-6d %-6s %8d %12.0f %10d  %s" $chain $clock [llength $order] [ord::dbu_to_microns $wire] $crossings [[lindex $order end] getName]]
  puts [format "scan: chain %d (%s) %d flops, %.0f um, %d hops between clock nets" $chain $clock [llength $order] [ord::dbu_to_microns $wire] $crossings]
}
close $report
