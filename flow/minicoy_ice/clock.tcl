# Minicoy-ICE clock tree settings

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set trunk_depth 2

# leaf clusters: flops and diameter in um
set clock_cluster_size 40
set clock_cluster_diameter 50

# Leaves of 40 flops on BUFx8 reached 72.7 ps of slew at SS on pass 6's
# extraction, and 71.9 ps at TT at the flops against the 60 ps clock slew
# limit, all in the accumulator's gated sets. A leaf buffer whose slew at
# SS reads over clock_leaf_slew on placement estimates goes up to BUFx12.
# On pass 6's clock stage the estimates read like the extraction, up to
# 72 ps, and 66 of the 460 leaves were over 55 ps.
set clock_leaf_slew 55
set clock_leaf_buffer BUFx12_ASAP7_75t_L

# The tree builder puts macros on a tree of their own, clocked well ahead of
# the registers that capture their read data. The SRAM clock pins are taken
# off before the tree is built and hung on the register tree afterwards.
# Each macro runs behind a clock gate of its own, and then it is the gate's
# clock pin that is taken off and hung.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
      set iterm [$driver findITerm CLK]
      set net [$iterm getNet]
    }
    lappend detached [list $iterm [$net getName] [$inst getName]]
    $iterm disconnect
  }
  return $detached
}

# Height of each net of a register tree above the registers: 0 for a net
# that drives register clock pins, one more for each buffer level up. Nets
# that reach registers only through a clock gate are left out.
proc register_tree_walk {net heights_name} {
  upvar $heights_name heights
  set height -1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match CKINV* $master]} {
      set output [[$inst findITerm Y] getNet]
      # dummy loads that balance the tree drive nothing
      if {$output eq "NULL"} {
        continue
      }
      set below [register_tree_walk $output heights]
      if {$below >= 0 && $below + 1 > $height} {
        set height [expr {$below + 1}]
      }
    } elseif {[string match SDFH* $master] && $height < 0} {
      set height 0
    }
  }
  if {$height >= 0} {
    dict set heights $net $height
  }
  return $height
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc rise_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# The fakeram asks for 50 ps of hold at every input, and on the nearest leaf
# the write data of the estimate banks missed it by 37 ps after 13,391 hold
# buffers (cts-02). Each macro's clock gate therefore gets a clock buffer of
# its own, fed from the register tree net that brings the gate's clock pin
# closest to its aim, within macro_clock_reach of the pin. The aim lies
# macro_clock_lead ahead of the mean leaf, or macro_clock_setback ahead of
# the earliest register that launches into the macro where that is earlier.
# Both include the gate's delay of about 30 ps at SS. The buffer sits
# halfway along the wire, and the arrival at the gate is predicted as the
# net's arrival plus the buffer and the wire (macro_clock_delay, in ps and
# ps/um). In pass 5 the prediction left out the buffer and the wire, so the
# macros were clocked about 55 ps ahead of the mean leaf, and the estimate
# bank 100 um from its net 30 ps after its write data registers, which run
# on an early gated branch (cts-07). The estimate banks sit in the north
# corners, far from the early nets of the tree, hence the reach. Needs
# propagated clocks and parasitics.
set macro_clock_lead 85
set macro_clock_setback 90
set macro_clock_delay {20 0.5}
set macro_clock_reach 220
set macro_clock_buffer BUFx12_ASAP7_75t_L

# The macro clock pin loads about 25 fF, on which the ICGx1 of the clock
# gate wrapper took 148 ps and gave 312 ps of slew at SS. The gate of each
# macro is therefore resized and moved next to the macro's clock pin.
set macro_clock_gate ICGx5_ASAP7_75t_L

# earliest clock arrival among the registers that launch into a macro
proc macro_launch_arrival {macro} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend pins $pin
    }
  }
  set earliest ""
  foreach start [get_fanin -to $pins -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      continue
    }
    set arrival [get_property $start arrival_max_rise]
    if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
      set earliest $arrival
    }
  }
  if {$earliest eq ""} {
    error "clock: no register launches into $macro"
  }
  return $earliest
}

proc attach_macro_clocks {detached} {
  global macro_clock_lead macro_clock_setback macro_clock_delay macro_clock_reach macro_clock_buffer macro_clock_gate
  lassign $macro_clock_delay buffer_delay wire_delay
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $macro_clock_buffer]
  foreach entry $detached {
    lassign $entry iterm root_name macro
    set heights [dict create]
    register_tree_walk [$block findNet $root_name] heights

    # mean arrival at the leaf buffers
    set sum 0
    set count 0
    dict for {net height} $heights {
      set driver [net_driver $net]
      if {$height == 0 && $driver ne ""} {
        set sum [expr {$sum + [rise_arrival [$driver getName]/Y]}]
        incr count
      }
    }
    set launch [macro_launch_arrival $macro]
    set target [expr {min($sum / $count - $macro_clock_lead, $launch - $macro_clock_setback)}]

    lassign [$iterm getAvgXY] found px py
    set best ""
    set best_cost 0
    dict for {net height} $heights {
      set driver [net_driver $net]
      if {$height < 1 || $driver eq ""} {
        continue
      }
      lassign [[$driver findITerm Y] getAvgXY] found x y
      set distance [ord::dbu_to_microns [expr {abs($x - $px) + abs($y - $py)}]]
      if {$distance > $macro_clock_reach} {
        continue
      }
      set arrival [expr {[rise_arrival [$driver getName]/Y] + $buffer_delay + $wire_delay * $distance}]
      set cost [expr {abs($arrival - $target) + 0.1 * $distance}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $net $x $y $arrival $distance]
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      error "clock: no register tree net within $macro_clock_reach um of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lassign $best source x y arrival distance

    set gate [$iterm getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      set pin [[$block findInst $macro] findITerm clk]
      lassign [$pin getAvgXY] found gx gy
      $gate swapMaster [[ord::get_db] findMaster $macro_clock_gate]
      $gate setLocation $gx $gy
      $gate setPlacementStatus PLACED
      lassign [$iterm getAvgXY] found px py
    }

    set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]} $macro _]"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {($x + $px) / 2}] [expr {($y + $py) / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "clock: %s/%s for %s on its own buffer from %s (%.0f ps predicted, aim %.0f ps, launch %.0f ps), %.1f um away" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $macro [$source getName] $arrival $target $launch $distance]
  }
}

# The trunk, from the clock port through the first buffer levels, gets the
# clock_trunk rule of flow/cts.tcl, which doubles the spacing only.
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
