# Clock arrival at the port registers and the SRAM clock pins, one corner a session

source flow/lib.tcl

set corner $::env(FIGURES_CORNER)
if {$corner ni [list $setup_corner $hold_corner]} {
  error "FIGURES_CORNER is $corner, not $setup_corner or $hold_corner"
}
open_stage final $corner
read_spef $build/final.spef
read_constraints 1

# An arrival is taken midway between the early and the late one, as sign-off
# takes it, so that the derates cancel.
proc clock_arrival {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "[get_full_name $pin] has [llength $clocks] clocks, not one"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [list [get_name [lindex $clocks 0]] [expr {($early + $late) / 2}]]
}

set register_clocks {}
foreach pin [all_registers -clock_pins] {
  dict set register_clocks [get_full_name [get_cells -of_objects $pin]] $pin
}

# port registers
set groups {
  fft {fft_*}
  est {est_*}
  wht {wht_*}
  apb {apb_* irq}
  scan {scan_in* scan_out*}
}
foreach {group patterns} $groups {
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} {
    error "$group: no port matches $patterns"
  }

  set pins {}
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat -trace_arcs all]
  }
  if {[llength $outputs]} {
    lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat -trace_arcs all]
  }
  set registers {}
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [dict exists $register_clocks [get_full_name $cell]]} {
      dict set registers [get_full_name $cell] [dict get $register_clocks [get_full_name $cell]]
    }
  }
  if {![dict size $registers]} {
    error "$group: the ports reach no register"
  }

  set arrivals {}
  dict for {name pin} $registers {
    lassign [clock_arrival $pin] clock arrival
    dict lappend arrivals $clock $arrival
  }
  dict for {clock values} $arrivals {
    puts [format "figures %s %s %s: %d registers, clock arrival %.1f / %.1f / %.1f ps (min / mean / max)" \
      $corner $group $clock [llength $values] [tcl::mathfunc::min {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
}

# SRAM clock pins
set macros [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*" *]
if {![llength $macros]} {
  error "no SRAM macro in the design"
}
foreach macro $macros {
  set name [get_full_name $macro]
  if {![dict exists $register_clocks $name]} {
    error "$name has no clock pin"
  }
  lassign [clock_arrival [dict get $register_clocks $name]] clock arrival
  puts [format "figures %s sram %s %s: clock arrival %.1f ps" $corner $clock $name $arrival]
}
