run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
synth-01,2026-12-24,floorplan (ideal clocks no wires),-158.6,-418073.6,,,,18713
gpl-01,2026-12-24,global placement (floorplan check failed: 207 cells in halos),,,,,,18560
synth-02,2026-12-24,floorplan (ideal clocks no wires),0.0,0.0,-8.5,,,18345
gpl-02,2026-12-24,global placement legalized (before repair),-1093.5,-1102212.7,-7.7,,,25690
gpl-03,2026-12-24,placement after electrical repair (synthesis buffers removed),-670.3,-209481.3,,,,
