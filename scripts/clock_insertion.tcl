# Clock insertion delay at the slow corner
set read_timing_libraries 1
source [file dirname [info script]]/read_layout.tcl
set limit 350.0

# Read the constraints
if { [info exists ::env(OWN_SDC)] && $::env(OWN_SDC) ne "" } {
  set sdc $::env(OWN_SDC)
} else {
  set sdc constraints/func.sdc
}
if { ![file exists $sdc] } {
  puts "FAIL  clock_insertion: no constraints at $sdc"
  exit 1
}
puts "clock_insertion: constraints $sdc"
read_sdc $sdc
set_propagated_clock [all_clocks]

# Set parasitics
# A SPEF from extraction is used when given. Otherwise clock wires are
# estimated on M5, where the plan routes them, and data wires by the
# platform's values.
if { [info exists ::env(OWN_SPEF)] && $::env(OWN_SPEF) ne "" } {
  puts "clock_insertion: parasitics from $::env(OWN_SPEF)"
  read_spef $::env(OWN_SPEF)
} elseif { $odb_path ne "" } {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "clock_insertion: parasitics estimated from placement, clock wires on M5"
} else {
  puts "clock_insertion: no placement, wires have no parasitics"
}

# Check both clocks
set clock_names {clk hclk}
foreach clock_name $clock_names {
  if { [llength [get_clocks -quiet $clock_name]] != 1 } {
    puts "FAIL  clock_insertion: no clock $clock_name"
    exit 1
  }
}

# Collect the macro clock pins
# A macro that lacks wclk or rclk is kept as a sink without an arrival, so
# that it fails by name.
set sinks {}
set missing {}
set macro_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin_name {wclk rclk} {
    set pin [get_pins -quiet "[$inst getName]/$pin_name"]
    if { [llength $pin] != 1 } {
      lappend missing "[$inst getName]/$pin_name (no such pin)"
      continue
    }
    dict set macro_pins [get_full_name $pin] $pin
  }
}

# Collect the register clock pins
# The timer lists the register file's rclk among the register clock pins but
# not its wclk, so the macro pins are taken from the list above only.
set register_pins {}
set timer_register_count 0
foreach pin [all_registers -clock_pins] {
  incr timer_register_count
  set name [get_full_name $pin]
  if { ![dict exists $macro_pins $name] } {
    dict set register_pins $name $pin
  }
}
set register_count [dict size $register_pins]
set macro_pin_count [dict size $macro_pins]
set sink_count [expr {$register_count + $macro_pin_count + [llength $missing]}]
puts "clock_insertion: $sink_count sinks, $register_count register clock pins and [expr {$macro_pin_count + [llength $missing]}] macro clock pins"

# Measure the latest arrival at every sink
set arrivals {}
foreach clock_name $clock_names {
  set per_clock($clock_name,register) 0
  set per_clock($clock_name,macro) 0
}
foreach {kind pins} [list register $register_pins macro $macro_pins] {
  dict for {name pin} $pins {
    set clocks {}
    foreach clock [get_property $pin clocks] {
      set clock_name [get_property $clock name]
      if { [lsearch -exact $clock_names $clock_name] >= 0 } {
        lappend clocks $clock_name
      }
    }
    set arrival [get_property $pin arrival_max_rise]
    if { [llength $clocks] == 0 || $arrival eq "" || $arrival eq "INF" || $arrival eq "-INF" } {
      lappend missing $name
      continue
    }
    foreach clock_name $clocks {
      incr per_clock($clock_name,$kind)
    }
    lappend arrivals [list $arrival $name]
  }
}
foreach clock_name $clock_names {
  puts "clock_insertion: $clock_name reaches $per_clock($clock_name,register) register clock pins and $per_clock($clock_name,macro) macro clock pins"
}
foreach name [lrange $missing 0 19] {
  puts "clock_insertion: no clock arrival at $name"
}
if { [llength $missing] > 20 } {
  puts "clock_insertion: and [expr {[llength $missing] - 20}] more sinks without a clock arrival"
}

# Compare the count with sign-off's
if { [info exists ::env(OWN_SIGNOFF_REPORT)] } {
  set report $::env(OWN_SIGNOFF_REPORT)
} else {
  set report ""
}
set report_failed 0
if { $report eq "" } {
  puts "clock_insertion: no sign-off report named (OWN_SIGNOFF_REPORT), so sign-off's count is not compared"
} elseif { ![file exists $report] } {
  puts "clock_insertion: no sign-off report at $report, so sign-off's count is not compared"
} else {
  set reader {
import json, sys
for item in json.load(open(sys.argv[1]))["checks"]["clocks"]["items"]:
    print(item["name"] + "\t" + item["text"])
  }
  if { [catch { exec python3 -c $reader $report } items] } {
    puts "FAIL  clock_insertion: cannot read the clocks check from $report: [lindex [split [string trim $items] "\n"] end]"
    exit 1
  }
  set signoff_tree ""
  foreach line [split $items "\n"] {
    lassign [split $line "\t"] item text
    if { $item eq "tree/func" && [regexp {^(\d+) clock pins} $text -> count] } {
      set signoff_tree $count
    } elseif { [string match slew/func/* $item] && [regexp {of (\d+) pins} $text -> count] } {
      puts "clock_insertion: sign-off $item counts $count clock pins"
    }
  }
  if { $signoff_tree eq "" } {
    puts "FAIL  clock_insertion: no clock pin count in the tree/func item of the clocks check in $report"
    exit 1
  }
  puts "clock_insertion: sign-off tree/func counts $signoff_tree clock pins ($report)"
  puts "clock_insertion: own $sink_count sinks against sign-off's $signoff_tree, a difference of [expr {$sink_count - $signoff_tree}]; the timer lists $timer_register_count register clock pins"
}

# Report the extremes
set arrivals [lsort -real -index 0 $arrivals]
if { [llength $arrivals] == 0 } {
  puts "FAIL  clock_insertion: no clock arrival at any of $sink_count sinks"
  exit 1
}
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set over 0
foreach entry $arrivals {
  if { [lindex $entry 0] > $limit } {
    incr over
  }
}
puts [format "clock_insertion: min %.1f ps at %s" {*}$earliest]
puts [format "clock_insertion: max %.1f ps at %s" {*}$latest]
foreach entry [lrange [lreverse $arrivals] 0 4] {
  puts [format "clock_insertion:   %7.1f ps  %s" {*}$entry]
}

# Measure the spread at the port registers
foreach direction {input output} {
  if { $direction eq "input" } {
    set registers [sta::get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells]
  } else {
    set registers [sta::get_fanin -to [all_outputs] -startpoints_only -only_cells]
  }
  set values {}
  foreach cell $registers {
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
      set arrival [get_property $clock_pin arrival_max_rise]
      if { $arrival ne "" && [lsearch -exact [get_property $clock_pin clocks] [get_clocks clk]] >= 0 } {
        lappend values $arrival
      }
    }
  }
  if { [llength $values] == 0 } {
    puts "clock_insertion: no $direction port registers on clk"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "clock_insertion: %s port registers %d, min %.1f ps, max %.1f ps, spread %.1f ps, largest offset from the mean %.1f ps" \
    $direction [llength $values] $low $high [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
}

# Judge
puts [format "FIGURE clock_insertion_max_ps %.1f" [lindex $latest 0]]
puts [format "FIGURE clock_insertion_min_ps %.1f" [lindex $earliest 0]]
set failed 0
if { [llength $missing] > 0 } {
  puts "FAIL  clock_insertion: no clock arrival at [llength $missing] of $sink_count sinks: [join [lrange $missing 0 4] {, }]"
  set failed 1
}
if { $over > 0 } {
  puts [format "FAIL  clock_insertion: max %.1f ps, above the specification's %.0f ps at %d of %d sinks" [lindex $latest 0] $limit $over $sink_count]
  set failed 1
}
if { $failed } {
  exit 1
}
puts [format "PASS  clock_insertion: max %.1f ps at every one of %d sinks (at most %.0f ps)" [lindex $latest 0] $sink_count $limit]
