# Hand-off views
set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
set views $results/views
set step $::env(VIEW_STEP)
set_thread_count $::env(THREADS)
file mkdir $views

if { $step eq "abstract" } {
  read_db $results/6_final.odb

  # Write the abstract and the netlist
  puts "views: LEF abstract and netlist"
  write_abstract_lef -bloat_occupied_layers $views/xbar.lef
  write_verilog $views/xbar.v

  # Extract as sign-off does
  # The tech LEF gives the cuts no resistance, so each cut gets the platform's
  # setRC.tcl value in ohms, and V9, which that file leaves out, takes V8's.
  # The platform has one set of extraction rules, so every corner gets the
  # same parasitics.
  puts "views: extraction"
  set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
  dict for {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/xbar_SS.spef
  foreach tag {TT FF} {
    file copy -force $views/xbar_SS.spef $views/xbar_$tag.spef
  }
} else {
  # Read the kit's Liberty of one corner
  # The flow's setup knows the slow and fast corners only, so the views read
  # the libraries here, with the same threshold flavours and groups. One
  # corner is loaded a session, because with several the fast view gets the
  # slow corner's clock-to-output and hides hold at the top.
  set corner $::env(VIEW_CORNER)
  source $platform/liberty_suppressions.tcl
  define_corners $corner
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
        read_liberty $lib
      }
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

  # Time the built tree with this corner's parasitics
  # A second read_sdc would keep the first mode's exceptions, so each mode's
  # constraints get a session of their own too.
  read_db $results/6_final.odb
  read_spef $views/xbar_$corner.spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]

  if { $step eq "constraints" } {
    puts "views: constraints of [file tail $::env(VIEW_SDC)]"
    write_sdc -no_timestamp $::env(VIEW_OUT)
  } else {
    puts "views: Liberty at $corner"
    write_timing_model -library_name xbar_$corner -cell_name xbar $views/xbar_$corner.lib
  }
}
