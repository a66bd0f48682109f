# Clock branches below the root tree

# Return a cell's centre in dbu
proc cell_centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the sink pins below a clock net and the buffers on the way
proc branch_contents { net sinks_name cells_name } {
  upvar $sinks_name sinks $cells_name cells
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match BUF* $master] } {
      lappend cells $inst
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" } {
        branch_contents $output sinks cells
      }
    } elseif { [string match *INV* $master] } {
      error "cts: inverter [$inst getName] on clock net [$net getName]"
    } else {
      lappend sinks $iterm
    }
  }
}

# Remove tree buffers with their output nets
proc remove_buffers_of_branch { cells } {
  foreach inst $cells {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if { $output ne "NULL" } {
      odb::dbNet_destroy $output
    }
  }
}

# Split sink pins into groups of at most the given size
# Each cut runs across the longer side of the group's box, and the two
# halves get sinks in proportion to the number of groups each will hold.
proc split_sinks { sinks size } {
  set count [llength $sinks]
  if { $count <= $size } {
    return [list $sinks]
  }
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [concat [list $iterm] [cell_centre [$iterm getInst]]]
  }
  set xs [lmap entry $keyed { lindex $entry 1 }]
  set ys [lmap entry $keyed { lindex $entry 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $keyed]
  set groups [expr {($count + $size - 1) / $size}]
  set cut [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  set first [lmap entry [lrange $keyed 0 [expr {$cut - 1}]] { lindex $entry 0 }]
  set second [lmap entry [lrange $keyed $cut end] { lindex $entry 0 }]
  return [concat [split_sinks $first $size] [split_sinks $second $size]]
}

# Place a new clock buffer between a net and a group of pins
proc add_branch_buffer { prefix feed pins master location } {
  global branch_buffer_count
  if { ![info exists branch_buffer_count] } {
    set branch_buffer_count 0
  }
  set block [ord::get_db_block]
  set name ${prefix}_$branch_buffer_count
  incr branch_buffer_count
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  lassign $location x y
  $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $net
  foreach iterm $pins {
    if { [$iterm getNet] ne "NULL" } {
      $iterm disconnect
    }
    $iterm connect $net
  }
  return $inst
}

# Return the centre of a group of pins' cells
proc group_centre { pins } {
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [cell_centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# Return the clock gates whose outputs reach registers only
proc register_gates { } {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set sinks {}
    set cells {}
    branch_contents $net sinks cells
    set macro 0
    foreach iterm $sinks {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        set macro 1
      }
    }
    if { !$macro && [llength $sinks] > 0 } {
      lappend gates $inst
    }
  }
  return $gates
}

# Rebuild each gated branch as one level of leaf buffers
# The tree builder gives every clock gate an H-tree of its own, down to
# leaves of 5 to 16 registers. Each gate now drives one buffer per group of
# registers, so that every gated register sits exactly two cells below the
# root tree.
proc rebuild_gated_branches { size master } {
  set rebuilt 0
  set removed 0
  set added 0
  foreach gate [register_gates] {
    set net [[$gate findITerm GCLK] getNet]
    set sinks {}
    set cells {}
    branch_contents $net sinks cells
    remove_buffers_of_branch $cells
    incr removed [llength $cells]
    foreach group [split_sinks $sinks $size] {
      add_branch_buffer clkleaf $net $group $master [group_centre $group]
      incr added
    }
    incr rebuilt
  }
  puts "cts: $rebuilt gated branches rebuilt, $removed tree buffers removed, $added leaf buffers added"
  return $added
}

# Return the nets of the root tree that drive register clock gates
proc gate_feeds { } {
  set feeds {}
  foreach gate [register_gates] {
    set net [[$gate findITerm CLK] getNet]
    lappend feeds [list $net [cell_centre $gate]]
  }
  return $feeds
}

# Rebuild the ungated registers' branch from the root tree
# The ungated registers of a clock hang on a tree of their own, balanced by
# a chain of delay buffers. Each group now gets a leaf buffer behind a
# small buffer that stands for the clock gate of a gated branch, fed from
# the root tree net of the nearest clock gate.
proc rebuild_ungated_branch { clock size match_master master } {
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock] getNet]
  set sinks {}
  set cells {}
  branch_contents $root sinks cells

  # Keep the buffers that lead to anything but an ungated register
  set keep [dict create]
  foreach iterm $sinks {
    if { [string match ICG* [[[$iterm getInst] getMaster] getName]] || [[[$iterm getInst] getMaster] isBlock] } {
      set net [$iterm getNet]
      while { $net ne $root } {
        set driver [[$net getFirstOutput] getInst]
        dict set keep [$driver getName] 1
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  set ungated {}
  foreach iterm $sinks {
    if { ![string match ICG* [[[$iterm getInst] getMaster] getName]] && ![[[$iterm getInst] getMaster] isBlock] } {
      lappend ungated $iterm
    }
  }
  set remove {}
  foreach inst $cells {
    if { ![dict exists $keep [$inst getName]] } {
      lappend remove $inst
    }
  }
  foreach iterm $ungated {
    $iterm disconnect
  }
  remove_buffers_of_branch $remove

  # Feed each group from the nearest gate's root net
  set feeds [gate_feeds]
  set added 0
  foreach group [split_sinks $ungated $size] {
    lassign [group_centre $group] x y
    set best ""
    set best_distance 0
    foreach feed $feeds {
      lassign $feed net location
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if { $best eq "" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
    set leaf [add_branch_buffer clkleaf $best $group $master [list $x $y]]
    add_branch_buffer clkmatch $best [list [$leaf findITerm A]] $match_master [list $x $y]
    incr added 2
  }
  puts "cts: $clock ungated branch, [llength $ungated] registers, [llength $remove] tree buffers removed, $added buffers added"
  return $added
}

# Size the cells that drive the rebuilt branches
# Each cell takes the smallest size whose worst slew at its loads stays
# within the limit, the leaf buffers first and the clock gates above them
# next, and the leaves of one gate then take the largest size among them.
proc size_branch_drivers { slew_limit } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set leaves {}
  set matches {}
  foreach inst [$block getInsts] {
    if { [string match clkleaf_* [$inst getName]] } {
      lappend leaves $inst
    } elseif { [string match clkmatch_* [$inst getName]] } {
      lappend matches $inst
    }
  }
  set buffer_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
  set gate_sizes {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
  set counts [dict create]
  foreach inst $leaves {
    size_to_slew $inst Y $buffer_sizes $slew_limit
  }

  # Give the leaves of one gate one size, the largest that any of them needs
  # Sized one by one, a leaf with fewer loads took a smaller buffer and came
  # up to 13 ps later than the others of its gate (port 5's output data
  # registers, placement estimate at SS).
  foreach gate [register_gates] {
    set gate_leaves {}
    set largest 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match clkleaf_* [$inst getName]] } {
        lappend gate_leaves $inst
        set largest [expr {max($largest, [lsearch $buffer_sizes [[$inst getMaster] getName]])}]
      }
    }
    foreach inst $gate_leaves {
      $inst swapMaster [$db findMaster [lindex $buffer_sizes $largest]]
    }
  }
  foreach inst $leaves {
    dict incr counts [[$inst getMaster] getName]
  }
  foreach inst [register_gates] {
    dict incr counts [size_to_slew $inst GCLK $gate_sizes $slew_limit]
  }
  foreach {master count} $counts {
    puts "cts: $count branch drivers $master"
  }
}

# Give a cell the first size whose worst load slew is within the limit
proc size_to_slew { inst output sizes slew_limit } {
  set db [ord::get_db]
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/$output]] -filter "direction==input"]
  foreach size $sizes {
    $inst swapMaster [$db findMaster $size]
    set worst 0.0
    foreach pin $loads {
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if { $slew ne "" && $slew > $worst } {
          set worst $slew
        }
      }
    }
    if { $worst <= $slew_limit } {
      break
    }
  }
  return [[$inst getMaster] getName]
}
