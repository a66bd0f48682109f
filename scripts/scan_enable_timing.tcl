# Scan enable timing in shift
set read_timing_libraries 1
if { [info exists ::env(OWN_CORNER)] && $::env(OWN_CORNER) ne "" } {
  set timing_corner $::env(OWN_CORNER)
}
source [file dirname [info script]]/read_layout.tcl

# Read the shift constraints and the corner's parasitics
set sdc constraints/shift.sdc
if { [info exists ::env(OWN_SDC)] && $::env(OWN_SDC) ne "" } {
  set sdc $::env(OWN_SDC)
}
if { ![file exists $sdc] } {
  puts "FAIL  scan_enable_timing: no constraints at $sdc"
  exit 1
}
puts "scan_enable_timing: corner $timing_corner, constraints $sdc"
# The layout has its clock tree, so the port budgets count from the mean clock arrival, as in sign-off.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set spef [own_input OWN_SPEF]
if { $spef ne "" } {
  puts "scan_enable_timing: parasitics from $spef"
  read_spef $spef
} else {
  puts "scan_enable_timing: no parasitics given, wires are estimated from placement"
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Count the scan enable pins
set port [get_ports -quiet scan_en]
if { [llength $port] != 1 } {
  puts "FAIL  scan_enable_timing: no port scan_en"
  exit 1
}
# Scan flip-flops and clock gates both take the enable on SE.
set enable_pins [get_pins -quiet -hierarchical */SE]
puts "scan_enable_timing: [llength $enable_pins] scan-enable pins"
if { [llength $enable_pins] == 0 } {
  puts "FAIL  scan_enable_timing: no scan-enable pin"
  exit 1
}

# Time every endpoint from scan_en
# The end format gives one line per endpoint: pin, required, arrival, slack.
proc endpoint_lines { side count } {
  set path [file join [pwd] build/own/scan_enable_$side.rpt]
  file mkdir [file dirname $path]
  sta::redirect_file_begin $path
  report_checks -from [get_ports scan_en] -path_delay $side \
    -group_path_count $count -endpoint_path_count 1 -format end -digits 1
  sta::redirect_file_end
  set found {}
  set file [open $path]
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin required arrival slack] } {
      lappend found [list $pin $required $arrival $slack]
    }
  }
  close $file
  return $found
}

set count [expr {[llength $enable_pins] + 100}]
foreach side {max min} {
  set rows [endpoint_lines $side $count]
  if { [llength $rows] == 0 } {
    puts "FAIL  scan_enable_timing: no $side path from scan_en is timed"
    exit 1
  }
  set worst [lindex [lsort -real -index 3 $rows] 0]
  set latest [lindex [lsort -real -decreasing -index 2 $rows] 0]
  set earliest [lindex [lsort -real -index 2 $rows] 0]
  if { [llength $rows] != [llength $enable_pins] } {
    puts "FAIL  scan_enable_timing: [llength $rows] $side paths from scan_en for [llength $enable_pins] scan-enable pins"
    exit 1
  }
  puts [format "scan_enable_timing: %s, %d endpoints timed, worst slack %.1f ps at %s" \
    [expr {$side eq "max" ? "setup" : "hold"}] [llength $rows] [lindex $worst 3] [lindex $worst 0]]
  puts [format "scan_enable_timing: %s, arrival latest %.1f ps at %s, earliest %.1f ps at %s" \
    [expr {$side eq "max" ? "setup" : "hold"}] [lindex $latest 2] [lindex $latest 0] [lindex $earliest 2] [lindex $earliest 0]]
}

# Show the worst setup and hold paths
report_checks -from [get_ports scan_en] -path_delay max -digits 1 -fields {fanout cap slew}
report_checks -from [get_ports scan_en] -path_delay min -digits 1 -fields {fanout cap slew}
