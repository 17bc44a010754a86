# ECO on the routed database: repairs on extracted parasitics, then a new detailed route

source flow/lib.tcl
source flow/minicoy_ice/closing.tcl
source flow/minicoy_ice/eco.tcl
set start [clock seconds]
open_stage route [list $setup_corner $hold_corner]
set_wire_rc -signal -resistance $signal_wire_resistance -capacitance $signal_wire_capacitance
read_constraints 1

# The extraction stage wrote route.spef in its own session. Each corner reads
# it, so that repairs start from the parasitics that sign-off will see.
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $build/route.spef
}
set block [ord::get_db_block]

proc eco_figures {label} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_text [sta::redirect_string_end]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set cap_text [sta::redirect_string_end]
  set figures [dict create \
    setup [expr {min(0, [sta::worst_slack_cmd max]) * 1e12}] \
    tns [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    hold [expr {min(0, [sta::worst_slack_cmd min]) * 1e12}] \
    slew [regexp -all {VIOLATED} $slew_text] \
    cap [regexp -all {VIOLATED} $cap_text]]
  puts [format "eco %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance violators" \
    $label {*}[dict values $figures]]
  return $figures
}

# Placement and connections of one cell. Vt flavors share a footprint and
# pin shapes, so a swap between them keeps its wires.
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [$inst getLocation] [regsub {_S?L$} [[$inst getMaster] getName] ""] [lsort -stride 2 $pins]]
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

proc eco_round {round} {
  global block reports
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }
  set masters_before {}
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  eco_edits
  set edited [eco_figures "round $round, placed"]

  # Cells that the repairs left in place are locked while the new and
  # resized ones are legalized, so that no other cell moves.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [$inst getLocation]
        && [lindex [dict get $before $name] 1] eq [lindex [cell_state $inst] 1]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Changed cells: added, moved, resized or connected afresh
  set added 0
  set resized 0
  set swapped 0
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
      lappend changed $inst
      continue
    }
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $masters_before $name]} {
      if {[lindex [dict get $before $name] 1] eq [lindex [cell_state $inst] 1]} {
        incr swapped
      } else {
        incr resized
      }
    }
    if {[dict get $before $name] ne [cell_state $inst]} {
      lappend changed $inst
    }
    dict unset before $name
  }

  # Nets on changed and removed cells
  set nets {}
  foreach inst $changed {
    lappend nets {*}[signal_nets $inst]
  }
  dict for {name state} $before {
    foreach {pin net_name} [lindex $state 2] {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  puts [format "eco round %d: %d cells added, %d removed, %d resized, %d Vt swaps, %d nets changed" \
    $round $added [dict size $before] $resized $swapped [llength [lsort -unique $nets]]]

  # The router rips up every net in its first pass, kept wires or not (48,987
  # violations after it, as many as a full route). Kept wires of untouched
  # nets then stopped it an hour in with DRT-1231, a pin without access
  # point, so every signal net is routed afresh from its guides.
  set rerouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco round $round: $rerouted nets rerouted"

  global_route -end_incremental
  set drc_report $reports/eco_drc_$round.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 30 -verbose 1
  set violations 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all {violation type} [read $channel]]
    close $channel
  }
  puts "eco round $round: $violations router violations, see $drc_report"
  return [list $violations $edited]
}

# first round
set before [eco_figures before]
lassign [eco_round 1] violations edited
set after [eco_figures "round 1, routed"]

# A second round runs only for misses that routing brought back, where the
# repairs had closed them and the round as a whole still gained. A miss
# that the repairs could not close is not tried again.
proc misses {figures} {
  dict with figures {
    return [expr {$tns < 0 || $hold < 0 || $slew + $cap > 0}]
  }
}
set gained [expr {[dict get $after tns] > [dict get $before tns]
                  || [dict get $after slew] + [dict get $after cap]
                     < [dict get $before slew] + [dict get $before cap]}]
if {[misses $after] && ![misses $edited] && $gained} {
  lassign [eco_round 2] violations
  eco_figures "round 2, routed"
}

global_connect
check_constraints eco
report_stage eco
save_stage eco
puts [format "eco: %d router violations, %d s" $violations [expr {[clock seconds] - $start}]]
