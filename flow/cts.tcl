# Clock tree: built at the slow corner, then hold repair at the fast corner

source flow/lib.tcl
source flow/scan.tcl
source flow/scan_order.tcl
source flow/minicoy_ice/clock.tcl
source flow/minicoy_ice/closing.tcl
open_stage place [list $setup_corner $hold_corner]
set_wire_rc -signal -resistance $signal_wire_resistance -capacitance $signal_wire_capacitance
read_constraints

# clock trees
# Clusters are set by count rather than by the leaf buffer's load, which
# gave leaves of about 8 flops under eight H-tree levels. Dummy loads are
# left out, because the leaf arrivals spread no wider without them and
# they only add load and power (cts-06).
set detached [detach_macro_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -dont_use_dummy_load \
  -apply_ndr none

# macro clocks by arrival
estimate_parasitics -placement
read_constraints 1
attach_macro_clocks $detached
estimate_parasitics -placement
foreach entry $detached {
  set macro [lindex $entry 2]
  puts [format "clock: %s/clk at %.0f ps, earliest launching register at %.0f ps" \
    $macro [rise_arrival $macro/clk] [macro_launch_arrival $macro]]
}

# The stitched chains of global placement stay as they are, so that the
# stage reads the same input when it runs again. In pass 6 it overwrote
# them, and a second run ordered the order again.
order_scan_chains_by_leaf $build/scan_chains.txt $build/scan_chains_ordered.txt
estimate_parasitics -placement

# The trunk rule doubles the spacing only. Where a double-width wire meets
# a via or turns a corner, the router merges them into a shape that breaks
# the layer's rect-only rule: 6 markers on M4 in route-01, 12 on M5 in
# route-03, and 3 on M6 beside the clk pin after the ECO's reroute of
# pass 4.
create_ndr -name clock_trunk \
  -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
foreach port {clk pclk} {
  assign_trunk_rule $port $trunk_depth
}
repair_clock_nets

estimate_parasitics -placement
set upsized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set pin [sta::find_pin "[$inst getName]/Y"]
  if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $clock_leaf_slew} {
    $inst swapMaster [[ord::get_db] findMaster $clock_leaf_buffer]
    incr upsized
  }
}
puts "clock: $upsized leaf buffers over $clock_leaf_slew ps at SS up to $clock_leaf_buffer"
detailed_placement

# Port budgets count from the mean arrival at the registers, which the tree
# has just set, so the constraints are read again.
estimate_parasitics -placement
read_constraints 1
report_clock_skew
report_clock_latency -include_internal_latency

repair_timing -setup -setup_margin $cts_setup_margin -repair_tns $repair_tns_percent -max_iterations $repair_iterations -verbose
repair_hold_by_class $hold_margin $hold_margin_low
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
check_constraints cts
report_stage cts
save_stage cts
