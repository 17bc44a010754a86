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
# The width follows the height at 1.25:1 rather than the area, so that
# rounding both to their grids moves the utilization and not the outline.
# The core height is a multiple of both the row height (0.27 um) and the M4
# pitch (0.048 um), and the width of both the site (0.054 um) and the M5
# pitch, so that macros flush with any core edge keep their pins on tracks.
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
set core_height [expr {round(sqrt($core_area / $aspect_ratio) / 2.16) * 2.16}]
set core_width [expr {round($aspect_ratio * $core_height / 0.432) * 0.432}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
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
place_block_pins

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_stage floorplan
save_stage floorplan
