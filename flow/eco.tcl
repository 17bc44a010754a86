# ECO round on the finished database: edits, incremental routing, fill

source flow/lib.tcl
source flow/minicoy_ice/eco.tcl
open_stage final [list $setup_corner $hold_corner]
read_constraints 1
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $build/final.spef
}

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
eco_edits
detailed_placement

# Every net on a cell that was added, moved or resized loses its wires, so
# that the router connects it afresh.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"

global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set fillers {}
foreach cell $fill_cells {
  lappend fillers $cell [regsub {_L$} $cell _SL]
}
filler_placement $fillers
global_connect
check_placement -verbose

check_constraints eco
report_stage eco
save_stage eco
write_def $build/eco.def
write_verilog $build/eco.v
