# Layout for the own checks
# OWN_ODB names a database. A DEF (OWN_DEF) or a netlist (OWN_VERILOG) with
# the kit's LEFs serves the self-tests. Set read_timing_libraries to 1 before
# sourcing this file to load a corner's Liberty, the slow one unless
# timing_corner names another (FF, TT).
if { [info exists ::env(PLATFORM_DIR)] } {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform /opt/orfs/flow/platforms/asap7
}
if { ![info exists read_timing_libraries] } {
  set read_timing_libraries 0
}
if { ![info exists timing_corner] } {
  set timing_corner SS
}

# Read the corner's Liberty
if { $read_timing_libraries } {
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${timing_corner}_nldm_*.lib*] {
        read_liberty $lib
      }
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
}

# Read the layout
proc own_input { name } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    if { ![file exists $::env($name)] } {
      puts "FAIL  no file at $::env($name) ($name)"
      exit 1
    }
    return $::env($name)
  }
  return ""
}

set odb_path [own_input OWN_ODB]
set def_path [own_input OWN_DEF]
set verilog_path [own_input OWN_VERILOG]
if { $odb_path ne "" } {
  puts "reading $odb_path"
  read_db $odb_path
} elseif { $def_path ne "" || $verilog_path ne "" } {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
  if { $def_path ne "" } {
    puts "reading $def_path"
    read_def $def_path
  } else {
    puts "reading $verilog_path"
    read_verilog $verilog_path
    link_design xbar
  }
} else {
  puts "FAIL  set OWN_ODB to a database"
  exit 1
}
set block [ord::get_db_block]
if { $block eq "NULL" } {
  puts "FAIL  the input holds no design"
  exit 1
}
