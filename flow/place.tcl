# Placement repair: electrical rules, setup and legal rows

source flow/lib.tcl
open_stage gpl $setup_corner
read_constraints

# Every switching port gets its own buffer at the pin.
buffer_ports
estimate_parasitics -placement
repair_design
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
