# Global placement: cells and scan chains

source flow/lib.tcl
source flow/scan.tcl
open_stage pdn $setup_corner
read_constraints
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

global_placement -routability_driven -density $place_density -pad_left $place_pad -pad_right $place_pad
stitch_scan_chains

# Legal rows already here, so that the floorplan check judges keep-outs and
# taps on cells that sit where they will stay.
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
check_constraints gpl
report_stage gpl
save_stage gpl
