# Faults for scripts/check_floorplan.tcl, applied in memory to the placed design and the settings

# outline: die squared off
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + [$die dy]}] [$die yMax]]

# orientation: an estimate bank turned upside down
set bank [$block findInst u_est_ram1.u_macro]
$bank setPlacementStatus PLACED
$bank setOrient R180

# pin side: an FFT pin moved to the north edge
set pin [lindex [[$block findBTerm fft_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xCenter] - 12}] [expr {[$die yMax] - 48}] [expr {[$die xCenter] + 12}] [$die yMax]

# chain link: one scan input cut
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# routing layers: signals allowed on M1
set signal_layers {M1 M7}
