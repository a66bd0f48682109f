# LEF abstract read-back
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)

# Find the block's macro
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster xbar]
  if { $found ne "NULL" } {
    set master $found
  }
}
if { $master eq "" } {
  error "readback: no macro xbar in $::env(VIEW_LEF)"
}

# Count pins, shapes and obstructions
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set names {}
set signal 0
set supply 0
set shapes 0
foreach term [$master getMTerms] {
  set boxes 0
  foreach pin [$term getMPins] {
    incr boxes [llength [$pin getGeometry]]
  }
  if { $boxes == 0 } {
    error "readback: pin [$term getName] has no shapes"
  }
  incr shapes $boxes
  lappend names [$term getName]
  if { [$term getSigType] in {POWER GROUND} } {
    incr supply
  } else {
    incr signal
  }
}
set obstructions [llength [$master getObstructions]]
set width [expr { double([$master getWidth]) / $units }]
set height [expr { double([$master getHeight]) / $units }]
puts [format "readback: LEF macro xbar %s, %.3f x %.3f um, %d signal pins, %d supply pins, %d pin shapes, %d obstructions" \
  [$master getType] $width $height $signal $supply $shapes $obstructions]
if { $signal == 0 || $width <= 0 || $height <= 0 || $obstructions == 0 } {
  error "readback: the LEF macro is empty"
}

# Write the pin names for the Liberty comparison
set file [open $::env(PIN_LIST) w]
puts $file [join [lsort $names] \n]
close $file
