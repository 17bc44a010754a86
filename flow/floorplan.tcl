# Floorplan: core size, macros, pins, tap cells and scan flops

source flow/lib.tcl
source flow/scan.tcl
source flow/minicoy_ice/floorplan.tcl

read_physical
read_libraries $setup_corner
read_verilog $build/synth.v
link_design $top
read_constraints

# core size
# The starting utilization counts the synthesized cells and the macros, so
# the core is sized before scan replacement grows the flops.
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The die and the pins are those of release 1.0, so that the block stays a
# drop-in replacement at the top (the FFT abuts the west edge). The core is
# the die less the ring. check-floorplan and the targets script judge the
# starting utilization on the synthesized cells' Liberty area.
lassign [read_release_pins $release_pins] die_width die_height
set core_width [format %.3f [expr {$die_width - 2 * $core_margin}]]
set core_height [format %.3f [expr {$die_height - 2 * $core_margin}]]
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]

set die_ratio [expr {$die_width / $die_height}]
if {abs($die_ratio - $aspect_ratio) > $aspect_tolerance || $die_width * $die_height > $die_area_max} {
  error [format "floorplan: die %.3f x %.3f um (%.4f:1, %.0f um2) is outside the outline goals" \
    $die_width $die_height $die_ratio [expr {$die_width * $die_height}]]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
setup_tools

replace_scan_flops

# ABC buffers high fanout as chains of ten-load buffers, which put eleven
# buffers on the lane operand selects. The placer's electrical repair
# builds trees on placed cells instead.
remove_buffers
place_block_macros
place_release_pins

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_stage floorplan
save_stage floorplan
