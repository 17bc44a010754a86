# Procedures shared by the OpenROAD stages

source flow/minicoy_ice/setup.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(NUM_THREADS)

proc read_physical {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# Every corner gets the fakeram's typical view, the only one the kit has.
proc read_libraries {corners} {
  global corner_name macro_libs
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [corner_libs $corner_name($corner)] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc setup_tools {} {
  global platform_dir dont_use signal_layers clock_layers clock_wire_layer
  source $platform_dir/setRC.tcl
  # The kit's clock estimate is an average over layers at 51 ohm/um. Clock
  # wires are estimated on clock_wire_layer (M5, about 19 ohm/um). The router
  # takes clock nets on clock_layers (M4 to M7), and the leaves reach the
  # flops' clock pins on M2 and M3.
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_dont_use $dont_use
}

proc open_stage {name corners} {
  global build
  read_libraries $corners
  read_db $build/$name.odb
  setup_tools
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# An SDC name that matches nothing is only a warning in OpenSTA. Catch the
# warnings while the file is read and stop on any of them.
proc read_constraints {{tree_built 0}} {
  set ::clock_tree_built $tree_built
  set sdc $::env(FLOW_SDC)
  sta::redirect_string_begin
  set failed [catch {source $sdc} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "reading $sdc: $message"
  }
  set warnings [regexp -all -inline -line {^.*(?:Warning|WARNING|Error|ERROR).*$} $log]
  if {[llength $warnings]} {
    error "reading $sdc: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

# Stop on unconstrained endpoints and other gaps in the constraints.
proc check_constraints {stage} {
  global reports
  set file $reports/${stage}_check_setup.txt
  sta::redirect_file_begin $file
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  sta::redirect_file_end
  set channel [open $file]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    puts $text
    error "$stage: check_setup is not clean, see $file"
  }
  puts "check_setup: clean"
}

proc vt_share {} {
  set total 0
  set fast 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr total
    if {[string match *_SL [$master getName]]} {
      incr fast
    }
  }
  return [expr {$total ? 100.0 * $fast / $total : 0.0}]
}

proc report_stage {stage {corners {}}} {
  global reports
  set file $reports/$stage.txt
  sta::redirect_file_begin $file
  puts "stage $stage"
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_design_area
  puts "slvt_share_pct [format %.1f [vt_share]]"
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, SLVT %.1f%%" \
    $stage [expr {min(0, $setup) * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {min(0, $hold) * 1e12}] [vt_share]]
}
