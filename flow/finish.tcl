# Finishing: fill, extraction, final timing and the views for streaming

source flow/lib.tcl
open_stage route [list $setup_corner $hold_corner]
read_constraints 1

filler_placement $fill_cells
global_connect
check_placement -verbose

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
save_stage final
write_def $build/final.def
write_verilog $build/final.v
