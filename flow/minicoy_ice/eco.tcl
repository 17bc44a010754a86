# Minicoy-ICE ECO repairs, applied to the routed and extracted database by flow/eco.tcl

# Hold margin on extracted parasitics, ps, as for setup in closing.tcl. Nets
# that the repairs create have no extracted parasitics until the final
# extraction, and a few ps of margin covers them.
set eco_hold_margin 5
set eco_iterations 1000

# Electrical repair keeps the 20% margins of the earlier stages. Setup
# repair works on every violating endpoint here, since only about a hundred
# are left after routing.
proc eco_edits {} {
  global slew_margin cap_margin eco_setup_margin eco_hold_margin eco_iterations
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_iterations $eco_iterations -verbose
  repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -verbose
}
