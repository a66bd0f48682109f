# Floorplan
source [file dirname [info script]]/setup.tcl

# Read the synthesized netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_verilog $results/1_synth.v
link_design xbar
prepare_timing
set block [ord::get_db_block]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %d cells, %.0f um2 of cells, %d macros, %.0f um2 of macros" \
  [expr {[llength [$block getInsts]] - [llength $macros]}] $cell_area [llength $macros] $macro_area]

# Size the core
# Scan, taps, hold and repair buffers add a fifth to the synthesized cell
# area since the clock branches were rebuilt (1.20 in run signoff-fifth),
# and utilization is taken on the routed design.
set growth 1.20
set utilization 0.52
set grid 2.16
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
set core_side [expr {ceil(sqrt($core_area) / $grid) * $grid}]

# Keep room for the macro pairs
# From the west edge to the middle: edge channel, back-to-back pair, halo,
# 14 um of rows, halo, the north pair's near macro and half its channel.
set macro_width 8.36
set macro_height 33.6
set edge_channel 18.0
set pair_channel 24.0
set least_side [expr {2 * ($edge_channel + 2 * $macro_width + 2 + 14 + 2 + $macro_width + $pair_channel / 2)}]
if { $core_side < $least_side } {
  puts [format "floorplan: core raised from %.2f to %.2f um for the macro pairs" $core_side $least_side]
  set core_side [expr {ceil($least_side / $grid) * $grid}]
}
set margin $grid
set die_side [expr {$core_side + 2 * $margin}]
puts [format "floorplan: core %.2f x %.2f um for %.0f um2 at %.0f%%" $core_side $core_side $core_area [expr {$utilization * 100}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]]
source $platform/openRoad/make_tracks.tcl

# Place the macro pairs
# Each port's pair sits between its pins and the centre, upright, because
# the signal pins lie on M4 along one long edge. West and east pairs stand
# back to back with one pin edge towards the rx registers at the edge and
# the other towards the centre. North and south pairs face each other across
# a channel that runs from the edge to the centre.
set core_left $margin
set core_right [expr {$margin + $core_side}]
set core_bottom $margin
set core_top [expr {$margin + $core_side}]
set middle [expr {$margin + $core_side / 2}]

proc snap { value step } {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

set pairs [dict create]
foreach inst $macros {
  if { ![regexp {port\\?\[(\d)\\?\]} [$inst getName] -> port] } {
    error "macro [$inst getName] belongs to no port"
  }
  dict lappend pairs $port [$inst getName]
}

foreach port {0 1 2 3 4 5} {
  set pair [lsort [dict get $pairs $port]]
  if { [llength $pair] != 2 } {
    error "port $port has [llength $pair] macros"
  }
  switch $port {
    0 - 1 {
      set y [expr {$port == 0 ? $core_bottom + 0.75 * $core_side : $core_bottom + 0.25 * $core_side}]
      set y [expr {$y - $macro_height / 2}]
      set places [list \
        [list [expr {$core_left + $edge_channel}] $y R0] \
        [list [expr {$core_left + $edge_channel + $macro_width}] $y MY]]
    }
    2 - 3 {
      set y [expr {$port == 2 ? $core_bottom + 0.75 * $core_side : $core_bottom + 0.25 * $core_side}]
      set y [expr {$y - $macro_height / 2}]
      set places [list \
        [list [expr {$core_right - $edge_channel - $macro_width}] $y MY] \
        [list [expr {$core_right - $edge_channel - 2 * $macro_width}] $y R0]]
    }
    4 - 5 {
      set y [expr {$port == 4 ? $core_top - $macro_height : $core_bottom}]
      set places [list \
        [list [expr {$middle - $pair_channel / 2 - $macro_width}] $y MY] \
        [list [expr {$middle + $pair_channel / 2}] $y R0]]
    }
  }
  set x [snap [lindex $places 0 0] 0.048]
  set y [snap [lindex $places 0 1] 0.048]
  set step [expr {[lindex $places 1 0] - [lindex $places 0 0]}]
  if { abs($step) < $macro_width + 0.01 } {
    set second_x [expr {$x + $step}]
  } else {
    set second_x [snap [lindex $places 1 0] 0.048]
  }
  foreach name $pair x [list $x $second_x] orientation [list [lindex $places 0 2] [lindex $places 1 2]] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "floorplan: port %d %s at %.3f %.3f %s" $port $name $x $y $orientation]
  }
}

# Cut rows around the macros and add taps
# Every row segment beside a macro is at least 14 um long, so each gets its
# taps. A shorter one is covered by a blockage.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [ord::dbu_to_microns [$box dx]] < 14.0 } {
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    puts "floorplan: blockage over short row [$row getName]"
  }
}

# Supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Place the pins
source [file dirname [info script]]/pins.tcl
place_pin -pin_name clk -layer M5 -location [list $middle_x 0] -pin_size {0.024 0.6} -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 4

write_db $results/2_floorplan.odb
