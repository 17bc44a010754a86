# Routing: global route, repair on its parasitics, detailed route

source flow/lib.tcl
source flow/minicoy_ice/closing.tcl
open_stage cts [list $setup_corner $hold_corner]
set_wire_rc -signal -resistance $signal_wire_resistance -capacitance $signal_wire_capacitance
read_constraints 1

# Capacity is taken mostly from M2 and M3, so that long nets climb. With a
# flat 0.25, M5 to M7 carried a tenth of the wire, and the crossbar and
# reduction nets ran 100 to 190 um on M2 to M4 at 18 to 46 ohm/um, against
# 12 to 19 ohm/um on M5 to M7. The placer keeps the flat value.
foreach {layer adjustment} {M2 0.5 M3 0.4 M4 0.25 M5 0.1 M6 0.1 M7 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The kit's technology LEF has no antenna rules, so there is nothing for
# repair_antennas to act on.

# A congested result still goes on to detailed routing, so that one run
# shows every problem. The overflow is in the log and the congestion report.
# Resistance-aware layer assignment puts the long nets on M6 and M7.
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt \
  -allow_congestion -resistance_aware -verbose

# Repairs move cells, so the router tracks them incrementally.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $route_setup_margin -repair_tns $repair_tns_percent -max_iterations $repair_iterations -verbose
detailed_placement
global_route -end_incremental

# Hold repair on global-route parasitics reroutes after every buffer, and
# with 4,507 failing endpoints it had not ended after 85 minutes. The
# buffers go in on placement parasitics, while the router only collects the
# changed nets and routes them at the end. A full second global route
# would assign every layer afresh and lose the long nets' upper layers.
global_route -start_incremental
estimate_parasitics -placement
repair_hold_by_class $hold_margin $hold_margin_low
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

detailed_route -output_drc $reports/route_drc.rpt \
  -droute_end_iter 30 -verbose 1
global_connect

check_constraints route
report_stage route
save_stage route
