# Minicoy-ICE ECO repairs, applied to the routed and extracted database by flow/eco.tcl

# Nets that the repairs create or change have no parasitics in this session
# (EST-0027), so every edit is timed as if it had no wire until finishing
# extracts it. In pass 4 the 20% margins of the earlier stages made
# repair_design buffer 41 nets, against 3 real slew violators, and one of
# them sat on the worst setup path: +20.8 ps before the ECO, -15.2 ps once
# extracted after it. Here the repairs therefore aim only 8% under the
# limits, so that they touch the violators and little else. In pass 5, at
# 5%, the worst slew after the reroute was 318.2 ps against 320.
set eco_slew_margin 8
set eco_cap_margin 8

# Hold margin on extracted parasitics, ps. At 5 ps pass 5 ended at +4.65 ps
# once extracted after the reroute.
set eco_hold_margin 8
set eco_iterations 1000

# Setup repair aims 20 ps above zero, by sizing and Vt swaps only, since a
# buffer or a clone brings a net that this session times without wire.
set eco_setup_target 20

# Clock leaves of at least eco_clock_leaf_sinks flops whose worst clock pin
# reads over eco_clock_leaf_slew at SS on the route extraction are split in
# two, in a round of their own ahead of the repairs. On pass 6's route
# extraction the two leaves that failed the 60 ps limit at TT read 88.2 and
# 78.7 ps at SS, and the ratio of sign-off's TT slew to this figure was at
# most 0.86 over the twelve slowest leaves, so 64 ps here stands for about
# 55 ps at TT.
set eco_clock_leaf_slew 64
set eco_clock_leaf_sinks 16
set eco_clock_leaf_buffer BUFx12_ASAP7_75t_L

proc eco_edits {} {
  global eco_slew_margin eco_cap_margin eco_setup_margin eco_setup_target eco_hold_margin eco_iterations
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup -setup_margin $eco_setup_target -repair_tns 100 -max_iterations $eco_iterations \
    -skip_buffering -skip_gate_cloning -verbose
  repair_hold $eco_hold_margin -setup_margin $eco_setup_margin -verbose
}
