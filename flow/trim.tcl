# Last setup repair on the finished block: LVT cells of the worst paths to SLVT

# The ECO's reroute moves every wire, so setup after it is only known once
# finishing has extracted the block (pass 6 lost 14.5 ps there). An SLVT
# cell has the LVT cell's footprint and pin shapes, so a swap leaves every
# wire, the fill and the extracted parasitics as they are, and only the
# netlist and the GDS change. Setup is judged with SS alone loaded, as
# sign-off times it, and hold is checked afterwards at FF alone, where the
# swaps are all taken back if hold falls under its floor. Hold cells and
# flops are left as they are.
source flow/lib.tcl
set step $::env(TRIM_STEP)
set corner [expr {$step eq "swap" ? $setup_corner : $hold_corner}]
open_stage final [list $corner]
read_spef -corner $corner $build/final.spef
read_constraints 1
set swap_list $build/trim_swaps.txt

set trim_target 20
set trim_hold_floor 8
set trim_rounds 20

proc worst_slack {kind} {
  return [expr {[sta::worst_slack_cmd $kind] * 1e12}]
}

proc slvt_master {inst} {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]
      || ![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} {
    return ""
  }
  set master [[ord::get_db] findMaster $twin]
  return [expr {$master eq "NULL" ? "" : $master}]
}

if {$step eq "swap"} {
  set swapped {}
  for {set round 1} {$round <= $trim_rounds} {incr round} {
    set before [worst_slack max]
    if {$before >= $trim_target} {
      break
    }
    set insts {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                    -slack_max $trim_target -sort_by_slack] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[slvt_master $inst] ne ""} {
          dict set insts [$inst getName] $inst
        }
      }
    }
    if {![dict size $insts]} {
      break
    }
    set masters {}
    dict for {name inst} $insts {
      lappend masters $inst [$inst getMaster]
      $inst swapMaster [slvt_master $inst]
    }
    set after [worst_slack max]
    if {$after <= $before} {
      foreach {inst master} $masters {
        $inst swapMaster $master
      }
      puts [format "trim round %d: %d swaps taken back, setup %.2f to %.2f ps" \
        $round [dict size $insts] $before $after]
      break
    }
    lappend swapped {*}[dict keys $insts]
    puts [format "trim round %d: %d cells to SLVT, setup %.2f to %.2f ps" $round [dict size $insts] $before $after]
  }
  set channel [open $swap_list w]
  puts $channel [join $swapped \n]
  close $channel
  puts [format "trim: %d cells to SLVT, setup %.2f ps at SS" [llength $swapped] [worst_slack max]]
} else {
  set hold [worst_slack min]
  set channel [open $swap_list]
  set swapped [split [string trim [read $channel]] \n]
  close $channel
  if {$hold < $trim_hold_floor && [llength $swapped]} {
    foreach name $swapped {
      set inst [[ord::get_db_block] findInst $name]
      $inst swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_SL$} [[$inst getMaster] getName] _ASAP7_75t_L]]
    }
    puts [format "trim: hold %.2f ps at FF is under %d ps, %d swaps taken back, hold now %.2f ps" \
      $hold $trim_hold_floor [llength $swapped] [worst_slack min]]
  } else {
    puts [format "trim: hold %.2f ps at FF, %d swaps kept" $hold [llength $swapped]]
  }
}

save_stage final
write_def $build/final.def
write_verilog $build/final.v
