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

# Clock leaves of at least $min_sinks sinks whose worst clock pin reads
# over $limit ps of slew on the extracted parasitics, each as a list of the
# leaf buffer, its net, that slew and its sinks with their positions.
# The router joins a leaf's flops in a chain on M2 and M3, so the far flops
# of a wide leaf see most of their slew in the wire: 46.7 ps at the buffer
# and 71.9 ps at the last flop at TT in pass 6 (signoff-06), against the
# clock slew limit of 60 ps. A larger buffer alone left 64.2 ps there.
proc slow_clock_leaves {limit min_sinks} {
  set block [ord::get_db_block]
  set slow {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set worst 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set worst [expr {max($worst, $slew)}]
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
    if {$worst > $limit && [llength $sinks] >= $min_sinks} {
      lappend slow [list $inst $net $worst $sinks]
    }
  }
  return $slow
}

# Splits each leaf of slow_clock_leaves in two along its longer side: the
# leaf buffer keeps the nearer half of its sinks, a new buffer of
# $master_name beside the same input net drives the rest, and each goes to
# the middle of its half. Leaves of a few clock gates far apart are left
# alone (min_sinks): in a trial on pass 6, one such split moved its new
# buffer 130 um and raised the slew of the net above it from 66 to 105 ps.
proc split_clock_leaves {slow master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock leaf split: no master $master_name"
  }
  set index 0
  foreach entry $slow {
    lassign $entry inst net worst sinks
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    set near [lrange $sorted 0 [expr {$half - 1}]]
    set far [lrange $sorted $half end]
    while {[$block findInst clkbuf_split_$index] ne "NULL" || [$block findNet clknet_split_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master clkbuf_split_$index]
    set split_net [odb::dbNet_create $block clknet_split_$index]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    [$buffer findITerm Y] connect $split_net
    foreach sink $far {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $split_net
    }
    if {[[$inst getMaster] getName] ne $master_name} {
      $inst swapMaster $master
    }
    foreach {cell group} [list $inst $near $buffer $far] {
      set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]]] / [llength $group])}]
      set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]]] / [llength $group])}]
      set box [$cell getBBox]
      $cell setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
      $cell setPlacementStatus PLACED
    }
    puts [format "clock leaf split: %s at %.1f ps, %d sinks kept, %d to clkbuf_split_%d" \
      [$inst getName] $worst [llength $near] [llength $far] $index]
  }
}

# Extraction in this session, which both corners then read. It re-encodes
# the routed wires in memory, so it runs only ahead of a round, which
# routes every signal net afresh.
proc eco_extract {label} {
  global platform_dir build setup_corner hold_corner
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/eco_$label.spef
  foreach corner [list $setup_corner $hold_corner] {
    read_spef -corner $corner $build/eco_$label.spef
  }
}

proc eco_round {round edits} {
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
  $edits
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
  puts [format "eco round %s: %d cells added, %d removed, %d resized, %d Vt swaps, %d nets changed" \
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

set before [eco_figures before]

# Slow clock leaves are split in a round of their own, which is routed and
# extracted before the repairs, so that the repairs time the new leaves
# with their wires. In a trial on pass 6 the repairs ran in the same round
# as the split, timed the new leaf nets without parasitics (EST-0027), and
# hold at FF fell from +8.0 to +0.4 ps once extracted.
set slow_leaves [slow_clock_leaves $eco_clock_leaf_slew $eco_clock_leaf_sinks]
puts "eco: [llength $slow_leaves] clock leaves over $eco_clock_leaf_slew ps to split"
if {[llength $slow_leaves]} {
  proc eco_split_edits {} {
    split_clock_leaves $::slow_leaves $::eco_clock_leaf_buffer
  }
  eco_round split eco_split_edits
  eco_extract split
  set before [eco_figures "split, extracted"]
}

# first round of repairs
lassign [eco_round 1 eco_edits] violations edited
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
  lassign [eco_round 2 eco_edits] violations
  eco_figures "round 2, routed"
}

global_connect
check_constraints eco
report_stage eco
save_stage eco
puts [format "eco: %d router violations, %d s" $violations [expr {[clock seconds] - $start}]]
