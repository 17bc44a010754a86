# Finishing of the ECO's database: fill, extraction, final timing and the
# views for streaming

source flow/lib.tcl
open_stage eco [list $setup_corner $hold_corner]
read_constraints 1

# A row next to SLVT cells needs SLVT fillers (DPL-0050 in route-01), so
# both flavors are offered.
set fillers {}
foreach cell $fill_cells {
  lappend fillers $cell [regsub {_L$} $cell _SL]
}
filler_placement $fillers
global_connect
check_placement -verbose

# Extraction re-encodes the routed wires of the database in memory, and a
# database or DEF written after it fails the routing rules and the DRC deck
# (35,810 markers in a 25 x 20 um window of route-01's final database, 5 in
# the same window of its routed database). The layout is therefore written
# first.
save_stage final
write_def $build/final.def
write_verilog $build/final.v

# The kit has one set of extraction rules, so both corners read the same
# parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $build/final.spef
}

check_constraints final
report_stage final
