# Minicoy-ICE macro and pin placement

# The estimate banks take the north corners and face the estimate writer in
# the middle of the north edge. The covariance and factor pairs sit on the
# south edge on either side of the APB and clock pins, each pair facing
# across a channel that holds its read registers. fakeram pins are on the
# west edge, so MY turns them east.
set macro_plan {
  u_est_ram0 fakeram_256x128 north_west MY
  u_est_ram1 fakeram_256x128 north_east R0
  u_cov_ram0 fakeram_256x64  south_left MY
  u_cov_ram1 fakeram_256x64  south_left R0
  u_fac_ram0 fakeram_256x64  south_right MY
  u_fac_ram1 fakeram_256x64  south_right R0
}

proc core_box {} {
  set box [[ord::get_db_block] getCoreArea]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

proc find_macro {wrapper master} {
  set inst [[ord::get_db_block] findInst $wrapper.u_macro]
  if {$inst eq "NULL"} {
    error "floorplan: no instance $wrapper.u_macro"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "floorplan: $wrapper.u_macro is a [[$inst getMaster] getName], not a $master"
  }
  return $inst
}

# Macro rows stay on the M4 track pitch of 0.048 um, so that the macro pins
# sit on tracks. The core top is on the row grid, so the north banks go down
# to the track below it.
proc snap {value {grid 0.048}} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc place_block_macros {} {
  global macro_plan macro_channel south_gap macro_halo
  lassign [core_box] x0 y0 x1 y1
  set middle [expr {($x0 + $x1) / 2}]
  foreach {wrapper master corner orientation} $macro_plan {
    set inst [find_macro $wrapper $master]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set pair_width [expr {2 * $width + $macro_channel}]
    switch $corner {
      north_west {
        set x $x0
        set y [expr {$y1 - $height}]
      }
      north_east {
        set x [expr {$x1 - $width}]
        set y [expr {$y1 - $height}]
      }
      south_left {
        set x [expr {$middle - $south_gap / 2 - $pair_width}]
        set y $y0
      }
      south_right {
        set x [expr {$middle + $south_gap / 2}]
        set y $y0
      }
    }
    if {$orientation eq "R0" && [string match south* $corner]} {
      set x [expr {$x + $width + $macro_channel}]
    }
    place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [snap $y]] -orientation $orientation
    $inst setPlacementStatus FIRM

    # The halo is a placement blockage, so that global placement keeps
    # cells out of it too and not only the tap and legalizer steps.
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu $macro_halo]
    odb::dbBlockage_create [ord::get_db_block] \
      [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Each interface's pins face the unit that registers them: FFT west below
# the estimate bank, estimates north between the banks, whitened channels
# east below the other bank, and APB, interrupt, scan, clocks and resets in
# the south gap between the bank pairs.
proc place_block_pins {} {
  global pin_keepout south_gap pin_layers_h pin_layers_v clock_pin_plan clock_pin_clearance
  lassign [core_box] x0 y0 x1 y1
  set est_bank [[find_macro u_est_ram0 fakeram_256x128] getBBox]
  set bank_width [ord::dbu_to_microns [$est_bank getDX]]
  set bank_bottom [ord::dbu_to_microns [$est_bank yMin]]
  set middle [expr {($x0 + $x1) / 2}]

  place_clock_pins $middle

  set west [port_names {fft_*}]
  set north [port_names {est_*}]
  set east [port_names {wht_*}]
  set south [port_names {apb_* irq scan_* test_mode}]

  set low [expr {$y0 + $pin_keepout}]
  set high [expr {$bank_bottom - $pin_keepout}]
  set_io_pin_constraint -pin_names $west -region left:$low-$high
  set_io_pin_constraint -pin_names $east -region right:$low-$high
  set_io_pin_constraint -pin_names $north -region top:[expr {$x0 + $bank_width + $pin_keepout}]-[expr {$x1 - $bank_width - $pin_keepout}]
  set_io_pin_constraint -pin_names $south -region bottom:[expr {$middle - $south_gap / 2 + 1}]-[expr {$middle + $south_gap / 2 - 1}]
  set offsets [lmap {port offset widths} $clock_pin_plan {set offset}]
  set clock_low [expr {$middle + [tcl::mathfunc::min {*}$offsets] - $clock_pin_clearance}]
  set clock_high [expr {$middle + [tcl::mathfunc::max {*}$offsets] + $clock_pin_clearance}]
  place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v -min_distance 2 -min_distance_in_tracks \
    -exclude bottom:$clock_low-$clock_high
}

# Clocks and resets sit on M5 tracks of their own in the middle of the south
# edge, a few microns apart. On neighbouring tracks the router joined the
# clock trunk and the reset at the pins with spacing violations, and a
# double-width trunk wire on a single-width pin left rect-only markers, so
# the clock pins take the trunk's width.
proc place_clock_pins {middle} {
  global pin_layers_v clock_pin_plan
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $pin_layers_v]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set wire [ord::dbu_to_microns [$layer getWidth]]
  set length [expr {4 * $wire - 0.012}]
  foreach {port offset widths} $clock_pin_plan {
    set target [ord::microns_to_dbu [expr {$middle + $offset}]]
    set best [lindex $tracks 0]
    foreach track $tracks {
      if {abs($track - $target) < abs($best - $target)} {
        set best $track
      }
    }
    set x [ord::dbu_to_microns $best]
    place_pin -pin_name $port -layer $pin_layers_v -location [list $x [expr {$length / 2}]] \
      -pin_size [list [expr {$widths * $wire}] $length]
    puts [format "floorplan: %s on %s at x = %.3f um" $port $pin_layers_v $x]
  }
}
