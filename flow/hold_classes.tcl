# Hold buffers and the class of the hold endpoints they serve, on an open database

# repair_timing names every hold buffer hold<N>, in each stage that repairs
# hold (clock tree, routing, ECO), so the name alone says nothing of the
# stage. From release 1.1 on most of them are the kit's HB delay cells.
proc is_hold_buffer {inst} {
  return [expr {[regexp {^hold[0-9]+$} [$inst getName]] && [is_buffer $inst]}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Driver of a net behind any chain of buffers and inverters: an instance,
# "port" for an input port, or "" for an undriven net. Hold buffers passed
# on the way are appended to the list named by chain_name.
proc source_behind_buffers {net chain_name} {
  upvar $chain_name chain
  for {set step 0} {$step < 1000} {incr step} {
    if {[llength [$net getBTerms]]} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return port
        }
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return $driver
    }
    if {[is_hold_buffer $driver]} {
      lappend chain [$driver getName]
    }
    set net [input_net $driver]
    if {$net eq ""} {
      return ""
    }
  }
  error "repeater chain of more than 1000 stages ahead of [$net getName]"
}

proc clock_net {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [[$iterm getNet] getName]
}

# Class of an endpoint pin (a dbITerm or an output dbBTerm):
#   shift_leaf   scan input whose launching flop is on the same clock net
#   shift_cross  scan input whose launching flop is on another clock net
#   sram         input pin of a macro
#   gate         enable of a clock gate
#   port         output port, or a register input fed from an input port
#   func         any other register input
#   logic        a pin that is no timing endpoint (a gate input)
proc endpoint_class {object chain_name} {
  upvar $chain_name chain
  set chain {}
  if {[string match *dbBTerm* $object]} {
    source_behind_buffers [$object getNet] chain
    return port
  }
  set inst [$object getInst]
  set master [$inst getMaster]
  set pin [[$object getMTerm] getName]
  set source [source_behind_buffers [$object getNet] chain]
  if {[$master isBlock]} {
    return sram
  }
  if {[string match ICG* [$master getName]]} {
    return [expr {$pin eq "ENA" ? "gate" : "logic"}]
  }
  if {![is_flop $inst] || $pin ni {D SI}} {
    return logic
  }
  if {$source eq "port"} {
    return port
  }
  if {$pin eq "D"} {
    return func
  }
  if {$source eq "" || ![is_flop $source]} {
    return func
  }
  return [expr {[clock_net $source] eq [clock_net $inst] ? "shift_leaf" : "shift_cross"}]
}

# Endpoints that a hold buffer serves: the pins behind it through buffers,
# inverters and at most logic_depth other gates. A gate input deeper than
# that is returned as it is and classed as logic.
set logic_depth 4
proc served_pins {inst} {
  global logic_depth
  set pins {}
  set visited [dict create [$inst getName] 1]
  set queue [list [list $inst 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item driver depth
    set output [output_iterm $driver]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    foreach bterm [$net getBTerms] {
      lappend pins $bterm
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[dict exists $visited [$load getName]]} {
        continue
      }
      if {[is_repeater $load]} {
        set next $depth
      } elseif {[is_flop $load] || [[$load getMaster] isBlock] || [string match ICG* [[$load getMaster] getName]]
                || $depth >= $logic_depth} {
        lappend pins $iterm
        continue
      } else {
        set next [expr {$depth + 1}]
      }
      dict set visited [$load getName] 1
      lappend queue [list $load $next]
    }
  }
  return $pins
}

# Names as the timer prints them, without the escapes that the database keeps
proc pin_name {object} {
  if {[string match *dbBTerm* $object]} {
    set name [$object getName]
  } else {
    set name "[[$object getInst] getName]/[[$object getMTerm] getName]"
  }
  return [string map {\\ ""} $name]
}

set hold_class_names {shift_leaf shift_cross sram gate func port logic}
array set hold_class_title {
  shift_leaf  "shift hop within one leaf"
  shift_cross "shift hop across clock nets"
  sram        "SRAM input pin"
  gate        "clock gate enable"
  func        "functional register input"
  port        "port"
  logic       "gate input, no endpoint"
}
