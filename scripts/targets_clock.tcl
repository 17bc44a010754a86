# Clock arrival at the port registers and clock tree slew, one mode and corner

set platform_dir $::env(TARGETS_PLATFORM)
set corner $::env(TARGETS_CORNER)
set lib_dir $platform_dir/lib/NLDM

read_db $::env(TARGETS_ODB)
set block [ord::get_db_block]

# libraries of the flavors that the layout uses
set flavor_names {L LVT SL SLVT R RVT}
set flavors {}
set macros {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavor]} {
    dict set flavors $flavor 1
  } elseif {[string match fakeram* $master]} {
    lappend macros $master
  }
}
suppress_message STA 1212
foreach flavor [dict keys $flavors] {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_[dict get $flavor_names $flavor]_${corner}_nldm_2*.lib*]]
    if {![llength $files]} {
      error "targets: no $corner Liberty for $group $flavor"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
read_spef $::env(TARGETS_SPEF)

# The SDC is read as sign-off reads it, with the tree built. Slew limits on
# clock paths are recorded on the way, since OpenSTA has no query for them.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set values {}
    foreach arg [lrange $args 0 end-1] {
      if {[string is double -strict $arg]} {
        lappend values $arg
      }
    }
    set clocks [lmap object [get_clocks -quiet [lindex $args end]] {get_name $object}]
    if {[llength $values] != 1 || ![llength $clocks]} {
      error "targets: cannot read set_max_transition $args"
    }
    foreach clock $clocks {
      lappend ::clock_slew_limits $clock [lindex $values 0]
    }
  }
  sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
foreach sdc $::env(TARGETS_SDC) {
  source $sdc
}
sta::worst_slack_cmd max

proc register_clock_pins {pins} {
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      dict set found [get_full_name $pin] $pin
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    foreach other [get_pins -of_objects $cell] {
      if {[get_property $other is_register_clock]} {
        dict set found [get_full_name $other] $other
      }
    }
  }
  return $found
}

# Late arrival of the rising edge at the pin, less the time of the source
# edge that it comes from.
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  if {![regexp {(\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
    return ""
  }
  set edge [expr {$mark eq "^" ? "rise" : "fall"}]
  return [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
}

# port registers
foreach group {fft est wht apb} {
  set inputs [get_ports -quiet -filter "direction == input" ${group}_*]
  set outputs [get_ports -quiet -filter "direction == output" ${group}_*]
  set pins {}
  if {[llength $inputs]} {
    lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat -trace_arcs all]
  }
  if {[llength $outputs]} {
    lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat -trace_arcs all]
  }
  set arrivals {}
  set clocks {}
  dict for {name pin} [register_clock_pins $pins] {
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      error "targets: no clock arrives at $name"
    }
    lappend arrivals $arrival
    foreach clock [get_property $pin clocks] {
      dict set clocks [get_name $clock] 1
    }
  }
  if {![llength $arrivals]} {
    error "targets: no registers on the ${group}_ ports"
  }
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  puts [format "TARGET latency %s %s %d %.1f %.1f %.1f" $group [join [dict keys $clocks] ,] [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {$sum / [llength $arrivals]}]]
}

# clock tree slew
foreach {clock limit} $clock_slew_limits {
  puts "TARGET slew_limit $clock $limit"
}
set counts {}
set worst {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set slew [get_property $pin slew_max]
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    dict incr counts $name
    if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slew [get_full_name $pin]]
    }
    if {[dict exists $clock_slew_limits $name] && $slew > [dict get $clock_slew_limits $name]} {
      puts [format "TARGET slew_over %s %s %.1f" $name [get_full_name $pin] $slew]
    }
  }
}
dict for {name count} $counts {
  lassign [dict get $worst $name] slew pin
  puts [format "TARGET slew %s %d %.1f %s" $name $count $slew $pin]
}
