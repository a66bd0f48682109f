# Stage netlist dump for the hold-buffer census

set dumps $::env(HOLD_DUMPS)
file mkdir $dumps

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

# Dump each stage in a database of its own
foreach {stage path} $::env(HOLD_STAGES) {
  if { ![file readable $path] } {
    puts "hold: $stage database $path not readable"
    exit 1
  }
  puts "hold: reading $stage from $path"
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  lassign [dump_block $block $dumps/$stage.tsv] cells nets
  puts "hold: $stage has $cells cells and $nets signal nets, written to $dumps/$stage.tsv"
  odb::dbDatabase_destroy $db
}
puts "hold: dumps done"
