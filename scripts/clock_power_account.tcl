# Clock network netlist dump

set odb_path $::env(ACCOUNT_ODB)
set dump_path $::env(ACCOUNT_DUMP)
if { ![file readable $odb_path] } {
  puts "account: database $odb_path not readable"
  exit 1
}
puts "account: reading $odb_path"
read_db $odb_path
set block [ord::get_db_block]
set out [open $dump_path w]
fconfigure $out -buffersize 1000000

# Write the logic cells
# Fill, tap and end cells carry no signal pins, so they are left out.
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL} } {
    continue
  }
  puts $out "I\t[$inst getName]\t[$master getName]\t[expr {[$master isBlock] ? 1 : 0}]"
  incr cells
}

# Write the signal nets with their pins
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
puts "account: $cells cells and $nets signal nets written to $dump_path"
