# Extraction of the routed database, in a session of its own

source flow/lib.tcl
open_stage route [list $setup_corner $hold_corner]
read_constraints 1

# Extraction re-encodes the routed wires in memory, so this session writes
# no database. The kit has one set of rules, and both corners read them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/route.spef
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $build/route.spef
}

check_constraints extract
report_stage extract
