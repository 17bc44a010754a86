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

# Release pin list: "die WIDTH HEIGHT", then "pin NAME USE LAYER X0 Y0 X1 Y1"
# for each pin shape of the released abstract.
proc read_release_pins {path} {
  set channel [open $path]
  set die {}
  set pins {}
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    switch -- [lindex $line 0] {
      die {
        set die [lrange $line 1 2]
      }
      pin {
        if {[llength $line] != 8} {
          error "floorplan: cannot read '$line' in $path"
        }
        lappend pins [lrange $line 1 end]
      }
      default {
        error "floorplan: cannot read '$line' in $path"
      }
    }
  }
  close $channel
  if {[llength $die] != 2 || ![llength $pins]} {
    error "floorplan: no die or no pins in $path"
  }
  return [list {*}$die $pins]
}

# Each signal pin goes back to its released layer, position and size. The
# supply pins are the M7 straps, which the grid stage draws.
proc place_release_pins {} {
  global release_pins
  set placed 0
  foreach entry [lindex [read_release_pins $release_pins] 2] {
    lassign $entry name use layer x0 y0 x1 y1
    if {$use ne "signal"} {
      continue
    }
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      error "floorplan: released pin $name is not a port of the netlist"
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr placed
  }
  set ports 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr ports
    }
  }
  if {$placed != $ports} {
    error "floorplan: $placed released pins for $ports signal ports"
  }
  puts "floorplan: $placed signal pins placed as released"
}
