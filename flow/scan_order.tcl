# Scan order after the clock tree

# Each chain keeps its flops, its ends and its synchronizer pairs, and the
# flops in between are grouped by the clock net that reaches them, so that
# most shift hops launch and capture on one leaf. A hop across leaves, and
# above all between gated and free registers, shares little of the clock
# path, and such hops took most of the hold buffers of cts-02.
proc order_scan_chains_by_leaf {chain_file order_file} {
  set block [ord::get_db_block]
  set channel [open $chain_file]
  set lines [split [string trim [read $channel]] \n]
  close $channel

  set old_inputs {}
  set report {}
  set hops_before 0
  set hops_after 0
  foreach line $lines {
    if {[string match "#*" $line]} {
      lappend report $line
      continue
    }
    set names [lassign $line keyword chain domain count]
    if {$keyword ne "chain" || [llength $names] != $count} {
      error "scan order: cannot read '[string range $line 0 60]' in $chain_file"
    }
    set insts {}
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "scan order: no flop $name of chain $chain"
      }
      lappend insts $inst
    }

    # A synchronizer's second stage stays right behind its first stage.
    set units {}
    set previous ""
    foreach inst $insts {
      lassign [trace_source [[$inst findITerm D] getNet]] kind source
      if {$previous ne "" && $kind eq "inst" && $source eq $previous} {
        set units [lreplace $units end end [concat [lindex $units end] [list $inst]]]
      } else {
        lappend units [list $inst]
      }
      set previous $inst
    }

    # The first and last units keep their places, and so the chain's ports.
    # The others are sorted by the mean position of their leaf's flops in
    # the placed order, which keeps the serpentine of the stripe.
    set first [lindex $units 0]
    set last [lindex $units end]
    set middle [lrange $units 1 end-1]
    set position 0
    set sum {}
    set members {}
    foreach unit $middle {
      set leaf [[[lindex $unit 0] findITerm CLK] getNet]
      dict incr sum $leaf $position
      dict incr members $leaf
      incr position
    }
    set keyed {}
    set position 0
    foreach unit $middle {
      set leaf [[[lindex $unit 0] findITerm CLK] getNet]
      lappend keyed [list [expr {double([dict get $sum $leaf]) / [dict get $members $leaf]}] $position $unit]
      incr position
    }
    set order [list $first {*}[lmap entry [lsort -real -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}] $last]

    set flat {}
    foreach unit $order {
      lappend flat {*}$unit
    }
    incr hops_before [leaf_changes $insts]
    incr hops_after [leaf_changes $flat]

    # restitch
    set previous ""
    foreach unit $order {
      set head [lindex $unit 0]
      if {$previous ne ""} {
        set input [$head findITerm SI]
        set net [output_net $previous]
        if {[$input getNet] ne $net} {
          lappend old_inputs [$input getNet]
          $input connect $net
        }
      }
      set previous [lindex $unit end]
    }
    lappend report "chain $chain $domain $count [lmap inst $flat {$inst getName}]"
  }

  # Repair buffers that only served the old scan inputs go.
  set removed 0
  foreach net [lsort -unique $old_inputs] {
    incr removed [remove_idle_buffers $net]
  }

  set channel [open $order_file w]
  puts $channel [join $report \n]
  close $channel
  puts "scan order: hops across clock nets $hops_before -> $hops_after, $removed idle buffers removed"
}

proc leaf_changes {insts} {
  set changes 0
  set previous ""
  foreach inst $insts {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# Removes the buffers and inverters that drive nothing, back from a net.
proc remove_idle_buffers {net} {
  set removed 0
  while {$net ne "NULL"} {
    set driver ""
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return $removed
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}
