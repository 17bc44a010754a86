# Minicoy-ICE closing settings, read from the clock stage on

# signal wires estimated from placement
# The kit estimates 32 ohm/um. Extraction of route-02 gives about 41 ohm/um
# per Steiner um on nets over 20 um, and up to 60 on the repair trees of
# the worst paths, which run on M2 to M4. At 47 ohm/um and 0.165 fF/um the
# placement estimate of that database read the extracted WNS and TNS within
# 7 ps and 8%.
set signal_wire_resistance 4.7e-02
set signal_wire_capacitance 1.65e-01

# setup margins, ps
# Even corrected, the estimates read the worst 300 paths of route-02 kind by
# a median of 45 ps at placement and 30 ps at global route. The ECO stage
# works on extracted parasitics.
set cts_setup_margin 45
set route_setup_margin 30
set eco_setup_margin 5
