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
# The die, not the core, is the 1.25:1 rectangle. Its height comes from the
# core area at the starting utilization and the ring, but no higher than the
# outline goal's area allows, and the core height is cut down to whole rows.
# The core width is rounded to both the site (0.054 um) and the M5 pitch
# (0.048 um), which moves the ratio by at most 0.001.
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
set ring [expr {2 * $core_margin}]
set sum [expr {$ring * ($aspect_ratio + 1)}]
set die_height [expr {($sum + sqrt($sum * $sum - 4 * $aspect_ratio * ($ring * $ring - $core_area))) / (2 * $aspect_ratio)}]
set die_height [expr {min($die_height, sqrt($die_area_max / $aspect_ratio))}]
set core_height [expr {floor(($die_height - $ring) / 0.27) * 0.27}]
set die_height [expr {$core_height + $ring}]
set core_width [expr {round(($aspect_ratio * $die_height - $ring) / 0.432) * 0.432}]
set die_width [expr {$core_width + $ring}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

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
place_block_pins

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_stage floorplan
save_stage floorplan
