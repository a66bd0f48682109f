# Clock tree as built
set flow_corners {slow fast}
source [file dirname [info script]]/setup.tcl
read_db $results/4_place.odb
prepare_timing
set block [ord::get_db_block]
set db [ord::get_db]

# Estimate clock wires on M5
# The platform estimates clock wires at 51 ohm/um, and M5 has 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
puts "cts: before the tree"
report_worst_slack -max
report_tns

# Move every clock gate to SLVT
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^(ICG\w+)_ASAP7_75t_(L|R)$} $name -> cell flavour] } {
    $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_SL]
    incr swapped
  }
}
puts "cts: $swapped clock gates moved to SLVT"

# Hold back the macro clock pins
# The tree builder would put the macros on a macro tree of their own, with
# its own latency. Each pin is joined again to its gate once the register
# tree is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend macro_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] macro clock pins held back"

# Build the root tree from SLVT buffers
# The gated branches that the tree builder makes here are replaced below.
# Dummy loads are left out: they took 0.75 mW at full load and the skew
# and insertion figures came out the same without them.
repair_clock_inverters
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *DC_ASAP7*}
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -root_buf BUFx12_ASAP7_75t_SL \
  -repair_clock_nets \
  -dont_use_dummy_load \
  -apply_ndr none

# Join the macro clock pins again
# Each macro clock pin loads its gate with 25 fF, which an ICGx2 drives with
# a slew of about 135 ps at SS, so those gates are made ICGx5.
set macro_gate [$db findMaster ICGx5_ASAP7_75t_SL]
foreach {iterm net} $macro_clocks {
  $iterm connect $net
  foreach driver [$net getITerms] {
    set gate [$driver getInst]
    if { [$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]] } {
      $gate swapMaster $macro_gate
    }
  }
}

# Legalize the tree buffers
global_connect
detailed_placement
check_placement -verbose

# Reread the constraints on the built tree
# The port budgets count from the mean clock arrival at the registers, which
# the constraints find only once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* *DC_ASAP7*}
estimate_parasitics -placement
report_cts
puts "cts: after the tree"
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $results/5_cts_tree.odb
