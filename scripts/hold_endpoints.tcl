# Hold slack of every endpoint at the fast corner, with its class and the hold buffers ahead of it

source flow/lib.tcl
source flow/minicoy_ice/closing.tcl
source flow/hold_classes.tcl
set stage $::env(HOLD_STAGE)
set output $::env(HOLD_OUTPUT)
set mode [file rootname [lindex [split [file tail $::env(FLOW_SDC)] _] end]]

# The clock stage is timed as flow/cts.tcl times it, on placement estimates
# with both corners loaded. Later stages read their extracted parasitics at
# the fast corner alone, as sign-off does, and the SDC after them, since the
# port budgets count from the mean clock arrival that the SDC measures.
if {$stage eq "cts"} {
  open_stage cts [list $setup_corner $hold_corner]
  set_wire_rc -signal -resistance $signal_wire_resistance -capacitance $signal_wire_capacitance
  read_constraints 1
  estimate_parasitics -placement
} else {
  open_stage $stage [list $hold_corner]
  read_spef $::env(HOLD_SPEF)
  read_constraints 1
}
set block [ord::get_db_block]

# endpoints by name, classified on the netlist
proc endpoint_table {} {
  global block
  set table {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set table [pin_name $iterm] $iterm
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict set table [$bterm getName] $bterm
    }
  }
  return $table
}

proc dump {label} {
  global output mode
  set table [endpoint_table]
  set channel [open $output.$label w]
  set missing 0
  set count 0
  set unchecked 0
  foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    set slack [get_property $pin slack_min]
    if {$slack eq "" || abs($slack) > 1e6} {
      incr unchecked
      continue
    }
    if {![dict exists $table $name]} {
      incr missing
      if {$missing < 5} {
        puts "not in the netlist: $name"
      }
      continue
    }
    set class [endpoint_class [dict get $table $name] chain]
    puts $channel [join [list $mode $name $class [format %.2f $slack] [join $chain ,]] "\t"]
    incr count
  }
  close $channel
  puts "$label: $count endpoints written, $unchecked without a hold check, $missing not found"
  if {$missing} {
    error "$missing endpoints not found in the netlist"
  }
}

report_worst_slack -min
dump timed

# On the clock stage, the hold buffers are taken out again and the
# endpoints timed without them.
if {$stage eq "cts" && [info exists ::env(HOLD_REMOVE)]} {
  set names {}
  foreach inst [$block getInsts] {
    if {[is_hold_buffer $inst]} {
      lappend names [$inst getName]
    }
  }
  puts "removing [llength $names] hold buffers"
  if {![llength $names]} {
    error "no hold buffers to remove"
  }
  # remove_buffers strips every buffer, the clock tree too, when a name
  # matches nothing, so the instance count is checked.
  set before [llength [$block getInsts]]
  remove_buffers {*}$names
  set removed [expr {$before - [llength [$block getInsts]]}]
  if {$removed != [llength $names]} {
    error "remove_buffers took $removed instances for [llength $names] hold buffers"
  }
  estimate_parasitics -placement
  report_worst_slack -min
  dump bare
}
