# Placement repair: electrical rules, setup and legal rows

source flow/lib.tcl
open_stage gpl $setup_corner
read_constraints

# The scan controls are constant under the functional case analysis, so
# buffer_ports and the electrical repair would leave their nets of 21,000
# loads alone. The case is lifted while the buffers go in.
unset_case_analysis [get_ports {scan_en test_mode}]

# Synthesis shares one tie cell among all of a constant's loads, and
# repair_design leaves constant nets alone: the TIEHI behind apb_pready
# drove 34 gates at 511 ps of slew in the second full pass. Each load gets
# its own tie.
repair_tie_fanout -separation 1 [join $tie_high /]
repair_tie_fanout -separation 1 [join $tie_low /]

# Every port gets its own buffer at the pin.
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

estimate_parasitics -placement
repair_timing -setup -repair_tns $repair_tns_percent -max_iterations $repair_iterations -verbose -sequence "unbuffer,sizeup,swap,buffer,vt_swap,clone,split"
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
check_constraints place
report_stage place
save_stage place
