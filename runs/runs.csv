run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
synth-01,2026-12-24,floorplan (ideal clocks no wires),-158.6,-418073.6,,,,18713
