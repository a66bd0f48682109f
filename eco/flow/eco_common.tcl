# Functional ECO setup
# FLOW_RESULTS and FLOW_REPORTS name the ECO's own folders. ECO_START is
# the release database, which is only read.
source [file dirname [info script]]/setup.tcl
set start_odb $::env(ECO_START)
set eco_prefix $::env(ECO_PREFIX)
file mkdir $results $reports

# Find a net or cell by its Verilog name
# The database escapes the brackets of names that are not port bits.
proc find_object { kind name } {
  set block [ord::get_db_block]
  set command [dict get {net findNet cell findInst} $kind]
  set found [$block $command [string map {[ \\[ ] \\]} $name]]
  if { $found eq "NULL" } {
    set found [$block $command $name]
  }
  if { $found eq "NULL" } {
    error "eco: no $kind $name in the database"
  }
  return $found
}

# Worst slacks of one mode at both corners
proc worst_slacks { } {
  set found {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend found [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  }
  return $found
}

# Worst slacks of func and shift, as a dict
proc timing_summary { } {
  lassign [worst_slacks] func_setup_slow func_hold_slow func_setup_fast func_hold_fast
  read_sdc $::env(SHIFT_SDC)
  lassign [worst_slacks] shift_setup_slow shift_hold_slow shift_setup_fast shift_hold_fast
  read_sdc $::env(FLOW_SDC)
  return [dict create \
    func_setup_slow $func_setup_slow func_setup_fast $func_setup_fast \
    func_hold_slow $func_hold_slow func_hold_fast $func_hold_fast \
    shift_setup_slow $shift_setup_slow shift_setup_fast $shift_setup_fast \
    shift_hold_slow $shift_hold_slow shift_hold_fast $shift_hold_fast]
}

proc timing_line { label summary } {
  dict with summary {
    return [format "eco: %s, func setup %.1f/%.1f ps, func hold %.1f/%.1f ps, shift setup %.1f/%.1f ps, shift hold %.1f/%.1f ps (slow/fast)" \
      $label $func_setup_slow $func_setup_fast $func_hold_slow $func_hold_fast \
      $shift_setup_slow $shift_setup_fast $shift_hold_slow $shift_hold_fast]
  }
}

# Record each net's pins and their places
proc net_shapes { block } {
  set found [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}
