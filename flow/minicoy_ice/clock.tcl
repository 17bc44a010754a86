# Minicoy-ICE clock tree settings

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set trunk_depth 2

# The tree builder puts macros on a tree of their own, clocked well ahead of
# the registers that capture their read data. The SRAM clock pins are taken
# off before the tree is built and hung on the nearest leaf of the register
# tree afterwards.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend detached [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  return $detached
}

proc leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    # dummy loads that balance the tree drive nothing
    if {$net eq "NULL"} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match CKINV* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match SDFH* $master]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getAvgXY]
    }
  }
  return {}
}

proc attach_macro_clocks {detached} {
  set block [ord::get_db_block]
  foreach entry $detached {
    lassign $entry iterm root_name
    set root [$block findNet $root_name]
    lassign [$iterm getAvgXY] found px py
    set best ""
    set best_distance 0
    foreach leaf [leaf_nets $root] {
      lassign [net_driver_location $leaf] found lx ly
      if {!$found} {
        continue
      }
      set distance [expr {abs($lx - $px) + abs($ly - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set best $root
    }
    $iterm connect $best
    puts [format "clock: %s/clk on %s, %.1f um from its driver" \
      [[$iterm getInst] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
  }
}

# The trunk, from the clock port through the first buffer levels, gets twice
# the width and spacing.
proc assign_trunk_rule {clock_port depth} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $clock_port] getNet]
  set level [list $net]
  set trunk {}
  for {set step 0} {$step < $depth} {incr step} {
    set next {}
    foreach net $level {
      lappend trunk $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set level $next
  }
  foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  puts "clock: trunk rule on [llength $trunk] nets of $clock_port"
}
