# Routed picture shapes
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set out [open $::env(ROUTED_BOXES) w]

# Write one shape a line: kind x0 y0 x1 y1 [name] in um
proc put_box { out kind box {name ""} } {
  set corners [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $v}]
  puts $out [string trimright [format "%s %.3f %.3f %.3f %.3f %s" $kind {*}$corners $name]]
}

# Outline and rows
put_box $out die [$block getDieArea]
put_box $out core [$block getCoreArea]
foreach row [$block getRows] {
  put_box $out row [$row getBBox]
}

# Count the instances by kind
# Fill, tap and end cells only fill rows, so they are counted but not drawn.
set counts [dict create macro 0 cell 0 fill 0]
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    put_box $out macro [$inst getBBox] $name
    dict incr counts macro
  } elseif { [string match FILLER* $name] || [string match TAPCELL* $name] || [string match DECAP* $name] } {
    dict incr counts fill
  } else {
    put_box $out cell [$inst getBBox]
    dict incr counts cell
  }
}

# Label each signal pin with its port group
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND" } {
    continue
  }
  set port [$bterm getName]
  switch -regexp -matchvar match -- $port {
    {^(p[0-9]+)_} { set group [lindex $match 1] }
    {^(ahb_|hclk$)} { set group AHB }
    {^scan_(in|out)} { set group scan }
    {^clk$} { set group clk }
    default { set group control }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      put_box $out pin $box $group
    }
  }
}

# Upper power straps
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if { $layer eq "M8" || $layer eq "M9" } {
        put_box $out $layer $wire [$net getName]
      }
    }
  }
}
close $out
puts "routed_boxes: [dict get $counts macro] macros, [dict get $counts cell] standard cells, [dict get $counts fill] fill, tap and end cells"
puts "routed_boxes: wrote $::env(ROUTED_BOXES)"
