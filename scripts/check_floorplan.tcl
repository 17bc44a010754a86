# Floorplan and scan targets of the placed design, one line per item
#
# openroad -no_init -exit scripts/check_floorplan.tcl, with BUILD_DIR and
# PLATFORM_DIR set as the Makefile sets them. CHECK_CASE may name a Tcl file
# that alters the design or the settings after they are read.

source flow/minicoy_ice/setup.tcl
source flow/minicoy_ice/floorplan.tcl
set build $::env(BUILD_DIR)
set failures 0
set outcome {}

proc item {name pass figure} {
  global failures outcome
  set word [expr {$pass ? "PASS" : "FAIL"}]
  if {!$pass} {
    incr failures
  }
  dict set outcome $name [expr {[dict exists $outcome $name] && [dict get $outcome $name] eq "FAIL" ? "FAIL" : $word}]
  puts "$word $name: $figure"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc near {a b {tolerance 0.0005}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
read_db $build/$stage.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

lassign [box_um [$block getCoreArea]] x0 y0 x1 y1
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set core_width [expr {$x1 - $x0}]
set core_height [expr {$y1 - $y0}]
set middle [expr {($x0 + $x1) / 2}]

# starting utilization
# The synthesis report gives the cell and macro area of the netlist before
# scan replacement, which is what the starting utilization counts.
set stat [open $build/reports/synth_stat.txt]
set synth_area ""
regexp {Chip area for module '\\?[^']*':\s+([0-9.]+)} [read $stat] -> synth_area
close $stat
if {$synth_area eq ""} {
  item start_utilization 0 "no chip area in $build/reports/synth_stat.txt"
} else {
  set utilization [expr {$synth_area / ($core_width * $core_height)}]
  item start_utilization [expr {$utilization <= $start_utilization}] \
    [format "%.2f%% (%.1f um2 over %.1f um2), at most %.0f%%, no lower bound since the die keeps the release 1.0 outline" \
      [expr {100 * $utilization}] $synth_area [expr {$core_width * $core_height}] [expr {100 * $start_utilization}]]
}

# outline
# The die is the 1.25:1 rectangle of the outline goals.
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set ratio [expr {$die_width / $die_height}]
set die_area [expr {$die_width * $die_height}]
item outline [expr {abs($ratio - $aspect_ratio) <= $aspect_tolerance && $die_area <= $die_area_max}] \
  [format "die %.3f x %.3f um, %.4f:1 (%.4f to %.4f), %.0f um2 (at most %.0f)" $die_width $die_height $ratio \
    [expr {$aspect_ratio - $aspect_tolerance}] [expr {$aspect_ratio + $aspect_tolerance}] $die_area $die_area_max]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set planned {}
foreach {wrapper master corner orientation} {
  u_est_ram0 fakeram_256x128 north_west MY
  u_est_ram1 fakeram_256x128 north_east R0
  u_cov_ram0 fakeram_256x64  south_left MY
  u_cov_ram1 fakeram_256x64  south_left R0
  u_fac_ram0 fakeram_256x64  south_right MY
  u_fac_ram1 fakeram_256x64  south_right R0
} {
  dict set planned $wrapper.u_macro [list $master $corner]
}
item macro_count [expr {[llength $macros] == [dict size $planned]}] "[llength $macros] macros, [dict size $planned] planned"

foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
  set orientation [$inst getOrient]

  if {![dict exists $planned $name]} {
    item macro_name 0 "$name ($master) is not in the plan"
    continue
  }
  lassign [dict get $planned $name] planned_master corner
  item macro_master [expr {$master eq $planned_master}] "$name is a $master"

  set inside [expr {$mx0 >= $x0 - 0.0005 && $my0 >= $y0 - 0.0005 && $mx1 <= $x1 + 0.0005 && $my1 <= $y1 + 0.0005}]
  item macro_inside_core $inside [format "%s at (%.3f %.3f) (%.3f %.3f)" $name $mx0 $my0 $mx1 $my1]

  set track [expr {abs($my0 / 0.048 - round($my0 / 0.048)) < 1e-6}]
  item macro_grid $track [format "%s y %.3f um on the 0.048 um M4 track pitch" $name $my0]

  # fakeram pins are on the west edge in R0 and the east edge in MY
  set upright [expr {$orientation in {R0 MY}}]
  item orientation $upright "$name $orientation, allowed R0 MY"
  set pin_x [expr {$orientation eq "MY" ? $mx1 : $mx0}]
  set far_x [expr {$orientation eq "MY" ? $mx0 : $mx1}]

  switch $corner {
    north_west - north_east {
      # The core top is on the row grid and the bank on the M4 track grid,
      # so the bank may sit up to one track pitch below the edge.
      set gap [expr {$y1 - $my1}]
      set flush [expr {$gap > -0.0005 && $gap < 0.048}]
      set west [expr {$corner eq "north_west"}]
      set corner_ok [expr {$west ? [near $mx0 $x0] : [near $mx1 $x1]}]
      item macro_flush [expr {$flush && $corner_ok}] [format "%s in the %s corner, %.3f um below the core top" $name $corner $gap]
      item pin_edge [expr {abs($pin_x - $middle) < abs($far_x - $middle)}] \
        [format "%s pins at x %.3f face the middle at %.3f" $name $pin_x $middle]
    }
    south_left - south_right {
      item macro_flush [near $my0 $y0] "$name on the south edge"
      set left [expr {$mx1 <= $middle}]
      item macro_side [expr {$corner eq "south_left" ? $left : !$left}] \
        [format "%s from x %.3f to %.3f, %s of the middle at %.3f" $name $mx0 $mx1 [expr {$left ? "left" : "right"}] $middle]
    }
  }
}

# facing pairs on the south edge
foreach {first second} {u_cov_ram0 u_cov_ram1 u_fac_ram0 u_fac_ram1} {
  set a [$block findInst $first.u_macro]
  set b [$block findInst $second.u_macro]
  if {$a eq "NULL" || $b eq "NULL"} {
    item pair_channel 0 "$first or $second missing"
    continue
  }
  lassign [box_um [$a getBBox]] ax0 ay0 ax1 ay1
  lassign [box_um [$b getBBox]] bx0 by0 bx1 by1
  set channel [expr {$bx0 - $ax1}]
  set facing [expr {[$a getOrient] eq "MY" && [$b getOrient] eq "R0"}]
  item pair_channel [expr {$facing && abs($channel - $macro_channel) <= 2.0}] \
    [format "%s and %s face each other across %.2f um, target %.0f um" $first $second $channel $macro_channel]
}

# overlaps and keep-outs
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [box_um [[lindex $macros $i] getBBox]] ax0 ay0 ax1 ay1
    lassign [box_um [[lindex $macros $j] getBBox]] bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      incr overlaps
    }
  }
}
item macro_overlap [expr {$overlaps == 0}] "$overlaps overlapping macro pairs"

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
    if {$cx0 < $mx1 + $macro_halo - 0.0005 && $cx1 > $mx0 - $macro_halo + 0.0005 &&
        $cy0 < $my1 + $macro_halo - 0.0005 && $cy1 > $my0 - $macro_halo + 0.0005} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] inside the halo of [$macro getName]"
      }
    }
  }
}
item keepout [expr {$intruders == 0}] "$intruders cells within the $macro_halo um macro halo"

set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set width [um [$box dx]]
  if {$width < $min_row_width} {
    incr short_rows
  }
}
item row_width [expr {$short_rows == 0}] "$short_rows rows shorter than $min_row_width um"

# pin sides
proc port_side {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set sides {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lassign [box_um $box] px0 py0 px1 py1
      if {[near $px0 $die_x0]} {lappend sides west}
      if {[near $px1 $die_x1]} {lappend sides east}
      if {[near $py0 $die_y0]} {lappend sides south}
      if {[near $py1 $die_y1]} {lappend sides north}
    }
  }
  return [lsort -unique $sides]
}

set pin_rules {
  fft_* west
  est_* north
  wht_* east
  apb_* south
  irq south
  scan_* south
  test_mode south
  clk south
  rst_n south
  pclk south
  presetn south
}
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {pattern side} $pin_rules {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  incr checked
  set sides [port_side $bterm]
  if {$wanted eq "" || $sides ne $wanted} {
    incr misplaced
    if {$misplaced <= 5} {
      puts "  $name on '$sides', wanted '$wanted'"
    }
  }
}
item pin_side [expr {$misplaced == 0}] "$misplaced of $checked signal pins off their edge"

set far 0
foreach name {clk rst_n pclk presetn} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    incr far
    continue
  }
  foreach pin [$bterm getBPins] {
    lassign [box_um [$pin getBBox]] px0 py0 px1 py1
    if {abs(($px0 + $px1) / 2 - $middle) > $south_gap / 2} {
      incr far
    }
  }
}
item clock_pins [expr {$far == 0}] "$far clock or reset pins outside the middle $south_gap um of the south edge"

# release outline
# The block must stay a drop-in replacement for release 1.0: the same die,
# and every pin shape on its released layer and position, supplies too.
lassign [read_release_pins $release_pins] release_width release_height release_shapes
item release_die [expr {[near $die_x0 0] && [near $die_y0 0] && [near $die_x1 $release_width] && [near $die_y1 $release_height]}] \
  [format "die %.3f x %.3f um, released %.3f x %.3f um" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $release_width $release_height]

set released [dict create]
foreach entry $release_shapes {
  lassign $entry name use layer sx0 sy0 sx1 sy1
  dict lappend released $name [format "%s %.3f %.3f %.3f %.3f" $layer $sx0 $sy0 $sx1 $sy1]
}
set moved {}
set compared 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shapes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] {*}[box_um $box]]
    }
  }
  set wanted [expr {[dict exists $released $name] ? [dict get $released $name] : {}}]
  if {[lsort $shapes] ne [lsort $wanted]} {
    lappend moved $name
  }
  dict unset released $name
  incr compared
}
lappend moved {*}[dict keys $released]
foreach name [lrange $moved 0 4] {
  puts "  $name differs from the release pin list"
}
item release_pins [expr {[llength $moved] == 0}] \
  "[llength $moved] of $compared ports moved, resized, missing or added against [file tail $release_pins]"

# scan chains
proc scan_successors {net} {
  set found {}
  set visited {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set next [[$driver findITerm $input] getNet]
      }
    }
    set net $next
  }
  return ""
}

# A synchronizer's first stage takes its D from a flop of the other clock or
# from an asynchronous input, through buffers and inverters at most.
proc first_stage {inst} {
  global async_inputs
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] in $async_inputs}]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set next [[$driver findITerm A] getNet]
      } elseif {[regexp {^(SDFH|DFF)} $master]} {
        return [expr {[clock_port $driver] ne [clock_port $inst]}]
      }
    }
    set net $next
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
item scan_replaced [expr {$plain_flops == 0}] "$scan_flops scan flops, $plain_flops flops outside scan"

set lengths {}
set domains {}
set broken 0
set in_chains 0
set bad_ends 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    incr broken
    puts "  no port scan_in\[$chain\]"
    continue
  }
  set length 0
  set clocks {}
  set last ""
  set next [scan_successors [$port getNet]]
  while {1} {
    if {[llength $next] != 1} {
      incr broken
      puts "  chain $chain splits or stops after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        incr broken
        puts "  chain $chain ends on $object"
      }
      break
    }
    incr length
    lappend clocks [clock_port $object]
    set last $object
    if {$length > $scan_flops} {
      incr broken
      puts "  chain $chain loops"
      break
    }
    set next [scan_successors [[$object findITerm QN] getNet]]
  }
  if {$last ne "" && [first_stage $last]} {
    incr bad_ends
    puts "  chain $chain ends on [$last getName], which samples another clock or an asynchronous input"
  }
  lappend lengths $length
  lappend domains [lsort -unique $clocks]
  incr in_chains $length
}
item chain_link [expr {$broken == 0}] "$broken broken links in $scan_chains chains"
item chain_count [expr {[llength $lengths] == $scan_chains && $in_chains == $scan_flops}] \
  "[llength $lengths] chains hold $in_chains of $scan_flops scan flops"

set clk_lengths [lrange $lengths 0 [expr {$scan_clk_chains - 1}]]
set clk_domains [lsort -unique [join [lrange $domains 0 [expr {$scan_clk_chains - 1}]]]]
set pclk_domains [lindex $domains $scan_clk_chains]
item chain_clocks [expr {$clk_domains eq "clk" && $pclk_domains eq "pclk"}] \
  "chains 0 to [expr {$scan_clk_chains - 1}] on '$clk_domains', chain $scan_clk_chains on '$pclk_domains'"
if {[llength $clk_lengths] == $scan_clk_chains} {
  set longest [tcl::mathfunc::max {*}$clk_lengths]
  set shortest [tcl::mathfunc::min {*}$clk_lengths]
  set spread [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1.0}]
  item chain_balance [expr {$spread <= $scan_balance}] \
    [format "clk chains %s, spread %.1f%%, limit %.0f%%" $clk_lengths [expr {100 * $spread}] [expr {100 * $scan_balance}]]
}
item chain_end [expr {$bad_ends == 0}] "$bad_ends chains end on a synchronizer's first stage"

# routing layers
set min_layer [lindex $signal_layers 0]
set max_layer [lindex $signal_layers 1]
item routing_layers [expr {$min_layer eq "M2" && $max_layer eq "M7" && [lindex $clock_layers 1] eq "M7" && [lindex $clock_layers 0] ne "M1"}] \
  "signals $min_layer to $max_layer, clocks [join $clock_layers { to }], allowed M2 to M7"

set top_level [[$tech findLayer M7] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
item top_layer [expr {$high == 0}] "$high pin or supply shapes above M7"

set supply_pins {}
foreach name $supply_nets {
  set bterm [$block findBTerm $name]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  lappend supply_pins "$name on [lsort -unique $layers]"
  item supply_pins [expr {[lsort -unique $layers] eq "M7"}] "$name pins on '[lsort -unique $layers]', wanted M7"
}

# supply connections
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
item supply_connected [expr {$floating == 0}] "$floating unconnected supply pins"

puts "check_floorplan: [expr {$failures ? "FAIL" : "PASS"}], $failures items missed"
if {$failures} {
  exit 1
}
