# Scan: flop replacement before placement, chain stitching after it

# The kit's scan flop SDFH has only QN, like the DFFHQN that synthesis maps
# to, so D, CLK and QN carry over unchanged. Each chain stage inverts.
proc replace_scan_flops {} {
  global scan_enable_port
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $scan_enable_port] getNet]
  set replaced 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $name -> drive vt]} {
      set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
      error "scan: [$inst getName] is a $name, which has no scan replacement"
    } else {
      continue
    }
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $inst_name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $term] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr replaced
  }
  puts "scan: $replaced flops replaced by scan flops"
}

# Follow a net back through buffers, inverters and clock gates to a port or
# the output of some other cell.
proc trace_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return {none {}}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|ICG|CKINV)} $master]} {
      set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
      set net [[$inst findITerm $input] getNet]
      continue
    }
    return [list inst $inst]
  }
  return {none {}}
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Chains 0 to 6 take the clk flops, split into vertical stripes of equal
# count, and chain 7 the pclk flops. A chain runs up the west half of its
# stripe and back down the east half, so both of its ends lie near the south
# edge where the scan ports are.
proc stitch_scan_chains {} {
  global scan_chains scan_clk_chains async_inputs build
  set block [ord::get_db_block]

  # clock domain of each flop
  set flops {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    lassign [trace_source [[$inst findITerm CLK] getNet]] kind source
    if {$kind ne "port"} {
      error "scan: clock of [$inst getName] does not come from a port"
    }
    dict set flops $inst $source
  }

  # synchronizer pairs
  # A synchronizer's first stage samples another clock or an asynchronous
  # input. It is stitched right before its second stage, so that its output
  # feeds only that flop and no chain ends on it.
  set second_of {}
  set first_of {}
  dict for {inst domain} $flops {
    lassign [trace_source [[$inst findITerm D] getNet]] kind source
    set foreign 0
    if {$kind eq "port" && $source in $async_inputs} {
      set foreign 1
    } elseif {$kind eq "inst" && [dict exists $flops $source] && [dict get $flops $source] ne $domain} {
      set foreign 1
    }
    if {!$foreign} {
      continue
    }
    set next {}
    set output [[$inst findITerm QN] getNet]
    foreach sink [dict keys $flops] {
      lassign [trace_source [[$sink findITerm D] getNet]] sink_kind sink_source
      if {$sink_kind eq "inst" && $sink_source eq $inst} {
        lappend next $sink
      }
    }
    if {[llength $next] != 1} {
      error "scan: synchronizer stage [$inst getName] drives [llength $next] flops"
    }
    dict set second_of $inst [lindex $next 0]
    dict set first_of [lindex $next 0] $inst
  }
  puts "scan: [dict size $second_of] synchronizers kept in order"

  # units of one flop or one synchronizer pair, by domain
  set units {clk {} pclk {}}
  dict for {inst domain} $flops {
    if {[dict exists $first_of $inst]} {
      continue
    }
    set members [list $inst]
    if {[dict exists $second_of $inst]} {
      lappend members [dict get $second_of $inst]
    }
    lassign [$inst getLocation] x y
    dict lappend units $domain [list $x $y $members]
  }

  # stripes of equal flop count
  set clk_units [lsort -integer -index 0 [dict get $units clk]]
  set total 0
  foreach unit $clk_units {
    incr total [llength [lindex $unit 2]]
  }
  set stripes {}
  set stripe {}
  set count 0
  set chain 0
  foreach unit $clk_units {
    lappend stripe $unit
    incr count [llength [lindex $unit 2]]
    if {$chain < $scan_clk_chains - 1 && $count >= ($chain + 1) * $total / double($scan_clk_chains)} {
      lappend stripes $stripe
      set stripe {}
      incr chain
    }
  }
  lappend stripes $stripe
  lappend stripes [dict get $units pclk]
  if {[llength $stripes] != $scan_chains} {
    error "scan: [llength $stripes] chains formed, $scan_chains wanted"
  }

  set report [open $build/scan_chains.txt w]
  puts $report "# Scan chains of the placed design, written by flow/scan.tcl. Every stage inverts (SDFH QN)."
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [serpentine [lindex $stripes $chain]]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }
    connect_scan_out $chain $previous
    puts $report "chain $chain [dict get $flops [lindex $order 0]] [llength $order] [lmap inst $order {$inst getName}]"
    puts "scan: chain $chain on [dict get $flops [lindex $order 0]], [llength $order] flops"
  }
  close $report
}

proc serpentine {stripe} {
  set xs [lsort -real [lmap unit $stripe {lindex $unit 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach unit $stripe {
    if {[lindex $unit 0] < $middle} {
      lappend west $unit
    } else {
      lappend east $unit
    }
  }
  set order {}
  foreach unit [lsort -integer -index 1 $west] {
    lappend order {*}[lindex $unit 2]
  }
  foreach unit [lsort -integer -decreasing -index 1 $east] {
    lappend order {*}[lindex $unit 2]
  }
  return $order
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Synthesis drives the tied-off scan outputs through a buffer from a tie cell.
# The buffer stays as the port driver and takes the chain's last stage.
proc connect_scan_out {chain net} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set tie_net ""
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input connect $net
  } else {
    set tie_net $port_net
    $port connect $net
  }
  if {$tie_net ne "" && $tie_net ne "NULL"} {
    # Synthesis may share the port's constant net with other loads, so the
    # tie can stay. The net keeps the port's name then, and the written
    # netlist would give the port two drivers (the chain and the tie).
    if {[remove_idle_tie $tie_net] && [$tie_net getName] eq [$port getName]} {
      $tie_net rename "[$port getName]_tie"
    }
  }
}

# Returns 1 if the net stays (it still has loads), 0 if it was removed.
proc remove_idle_tie {net} {
  set loads 0
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    } else {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$loads == 0 && $tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    return 0
  }
  return 1
}
