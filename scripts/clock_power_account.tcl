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
source [file dirname [info script]]/netlist_dump.tcl
lassign [dump_block $block $dump_path] cells nets
puts "account: $cells cells and $nets signal nets written to $dump_path"
