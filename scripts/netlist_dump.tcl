# Netlist dump for the clock reports

# Write every placed cell and every signal net with its pins
proc dump_block { block path } {
  set out [open $path w]
  fconfigure $out -buffersize 1000000
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL} } {
      continue
    }
    puts $out "I\t[$inst getName]\t[$master getName]\t[expr {[$master isBlock] ? 1 : 0}]"
    incr cells
  }
  set nets 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      lappend pins "[[$iterm getInst] getName]|[$mterm getName]|[string index [$mterm getIoType] 0]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "PORT|[$bterm getName]|[string index [$bterm getIoType] 0]"
    }
    puts $out "N\t[$net getName]\t[$net getSigType]\t[join $pins \t]"
    incr nets
  }
  close $out
  return [list $cells $nets]
}
