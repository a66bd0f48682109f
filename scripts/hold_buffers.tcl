# Stage netlist dump for the hold-buffer census

set dumps $::env(HOLD_DUMPS)
file mkdir $dumps

source [file dirname [info script]]/netlist_dump.tcl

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
