# Minicoy-ICE ECO edits, applied to the routed database by flow/eco.tcl

proc eco_edits {} {
  global setup_margin hold_margin
  repair_timing -hold -hold_margin $hold_margin
  repair_timing -setup -setup_margin $setup_margin
}
