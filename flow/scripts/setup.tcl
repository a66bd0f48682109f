# Libraries, corners and parasitics
set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set_thread_count $::env(THREADS)

# Each stage sets flow_corners before sourcing this file.
if { ![info exists flow_corners] } {
  set flow_corners {slow}
}

# Liberty for each corner
source $platform/liberty_suppressions.tcl
set lib_dir $platform/lib/NLDM
set corner_tag [dict create slow SS fast FF]
define_corners {*}$flow_corners
foreach corner $flow_corners {
  set tag [dict get $corner_tag $corner]
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}

# Constraints, parasitics and cells for repair, once a design is loaded
# The kit leaves M8 and M9 without resistance, which stops the drop analysis
# (PSM-0021), so they get the extraction rules' values. SLVT stays available
# to repair, which swaps it in only on failing paths.
proc prepare_timing { } {
  global platform
  read_sdc $::env(FLOW_SDC)
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* *DC_ASAP7*}
}


# Repair antennas after a detailed route, in up to three rounds
# Each round inserts diodes and routes again. Returns the nets still
# breaking the rules, which the caller stops on.
proc repair_antenna_rounds { label drc_report antenna_report } {
  set antennas [check_antennas -report_file $antenna_report]
  for { set round 1 } { $antennas > 0 && $round <= 3 } { incr round } {
    puts "$label: $antennas nets break antenna rules, repair round $round"
    repair_antennas
    global_connect
    detailed_route -output_drc $drc_report -verbose 1
    set antennas [check_antennas -report_file $antenna_report]
  }
  return $antennas
}
