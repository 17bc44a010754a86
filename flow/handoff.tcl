# Hand-off views of the finished block, one corner and one mode a session

source flow/lib.tcl

# A session with several corners gives the fast Liberty the slow corner's
# clock to output, which hides hold misses at the top. Each session therefore
# loads exactly one corner.
set corner $::env(HANDOFF_CORNER)
if {$corner ni [list $setup_corner $hold_corner]} {
  error "HANDOFF_CORNER is $corner, not $setup_corner or $hold_corner"
}
set sdc_name [file tail $::env(FLOW_SDC)]
set mode [string range [file rootname $sdc_name] [string length ${top}_] end]
set session handoff_${corner}_$mode
set handoff $build/handoff
file mkdir $handoff

open_stage final $corner
read_spef $build/final.spef

# write_timing_model adds the SDC's input driving cells to every arc, so they are skipped here.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints 1
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# timing model
if {$mode eq "func"} {
  set liberty $handoff/${top}_$corner.lib
  write_timing_model -library_name ${top}_$corner -cell_name $top $liberty
  puts "$session: $liberty"
}

# constraints
if {$corner eq $setup_corner} {
  set sdc $handoff/$sdc_name
  write_sdc -no_timestamp $sdc
  puts "$session: $sdc"
}

# abstract
# The modem keeps M8 and M9 for its power grid and routes nothing else over
# the block, so every layer that the block uses is blocked whole.
if {$mode eq "func" && $corner eq $setup_corner} {
  set lef $handoff/$top.lef
  write_abstract_lef -bloat_occupied_layers $lef
  puts "$session: $lef"
}
