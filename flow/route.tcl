# Routing: global route, repair on its parasitics, detailed route

source flow/lib.tcl
open_stage cts [list $setup_corner $hold_corner]
read_constraints 1

set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

# The kit's technology LEF has no antenna rules, so there is nothing for
# repair_antennas to act on.

# A congested result still goes on to detailed routing, so that one run
# shows every problem. The overflow is in the log and the congestion report.
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt \
  -allow_congestion -verbose

# Repairs move cells, so the router tracks them incrementally.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -max_iterations $repair_iterations -verbose
detailed_placement
global_route -end_incremental

# Hold repair in incremental mode reroutes after every buffer, and with
# 4,507 failing endpoints it had not ended after 85 minutes. The buffers go
# in on placement parasitics, and the design is routed globally again.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt \
  -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

detailed_route -output_drc $reports/route_drc.rpt \
  -droute_end_iter 30 -verbose 1
global_connect

check_constraints route
report_stage route
save_stage route
