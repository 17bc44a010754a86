# Hold buffers of a database or netlist, by stage and by the class of the endpoints they serve

source flow/hold_classes.tcl

proc fail {message} {
  puts "ERROR $message"
  puts "HOLD COUNT FAIL"
  exit 1
}

proc require_file {path} {
  if {![file exists $path]} {
    fail "$path is missing"
  }
  if {![file readable $path] || [file size $path] == 0} {
    fail "$path cannot be read"
  }
}

set design $::env(HOLD_DESIGN)
set top [expr {[info exists ::env(HOLD_TOP)] ? $::env(HOLD_TOP) : "minicoy_ice"}]
set report [expr {[info exists ::env(HOLD_REPORT)] ? $::env(HOLD_REPORT) : ""}]
set stages [expr {[info exists ::env(HOLD_STAGES)] ? $::env(HOLD_STAGES) : ""}]
require_file $design
foreach {stage path} $stages {
  require_file $path
}

# design
# A netlist is linked against the kit's LEF only, since no timing is needed.
if {[string match *.odb $design]} {
  if {[catch {read_db $design} message]} {
    fail "$design cannot be read: $message"
  }
} else {
  source flow/minicoy_ice/setup.tcl
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    require_file $lef
    read_lef $lef
  }
  if {[catch {read_verilog $design; link_design $top} message]} {
    fail "$design cannot be read: $message"
  }
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$design holds no design"
}
set flops 0
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    incr flops
  }
  if {[is_hold_buffer $inst]} {
    lappend hold_buffers $inst
  }
}
if {$flops == 0} {
  fail "$design holds no scan flops"
}

# Names of the hold buffers in the database or netlist of an earlier stage
proc stage_names {path} {
  set names {}
  if {[string match *.odb $path]} {
    set database [odb::dbDatabase_create]
    if {[catch {odb::read_db $database $path} message]} {
      fail "$path cannot be read: $message"
    }
    set chip [$database getChip]
    if {$chip eq "NULL"} {
      fail "$path holds no design"
    }
    foreach inst [[$chip getBlock] getInsts] {
      if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        dict set names [$inst getName] 1
      }
    }
    odb::dbDatabase_destroy $database
  } else {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp {(?n)^\s*module\s} $text]} {
      fail "$path is not a netlist"
    }
    foreach {line name} [regexp -all -inline {(?n)^\s*(?:BUF|HB)\S+\s+(hold[0-9]+)\s*\(} $text] {
      dict set names $name 1
    }
  }
  return $names
}

# stage of each buffer: the first given stage that holds it
set stage_of {}
set stage_list {}
foreach {stage path} $stages {
  lappend stage_list $stage
  set names [stage_names $path]
  foreach inst $hold_buffers {
    set name [$inst getName]
    if {![dict exists $stage_of $name] && [dict exists $names $name]} {
      dict set stage_of $name $stage
    }
  }
}
set stage_columns [concat $stage_list [expr {[llength $stage_list] ? "later" : "all"}]]
proc stage_column {name} {
  global stage_of stage_list
  if {![llength $stage_list]} {
    return all
  }
  return [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : "later"}]
}

# class of each buffer: the class of the endpoints behind it
set counts {}
set endpoints {}
set mixtures {}
foreach inst $hold_buffers {
  set classes {}
  foreach pin [served_pins $inst] {
    set class [endpoint_class $pin chain]
    dict set classes $class 1
    dict set endpoints $class [pin_name $pin] 1
  }
  set classes [lsort [dict keys $classes]]
  if {[llength $classes] == 0} {
    set class unconnected
  } elseif {[llength $classes] == 1} {
    set class [lindex $classes 0]
  } else {
    set class several
    dict incr mixtures [join [lmap name $classes {set hold_class_title($name)}] " + "]
  }
  dict incr counts "$class [stage_column [$inst getName]]"
}

# report
proc count {class column} {
  global counts
  return [expr {[dict exists $counts "$class $column"] ? [dict get $counts "$class $column"] : 0}]
}
array set hold_class_title {several "endpoints of several classes" unconnected "driving nothing"}
set lines {}
lappend lines "# Written by make hold-count (scripts/count_hold_buffers.tcl) from $design"
lappend lines "hold buffers: [llength $hold_buffers] among [llength [$block getInsts]] instances and $flops scan flops"
if {![llength $stage_list]} {
  lappend lines "No earlier stage was given, and every stage names its buffers hold<N>, so they are not split by stage."
}
lappend lines ""
set header [format "%-32s" "endpoint class"]
foreach column $stage_columns {
  append header [format " %7s" $column]
}
append header [format " %7s %9s" total endpoints]
lappend lines $header
set totals {}
foreach class [concat $hold_class_names several unconnected] {
  set row [format "%-32s" $hold_class_title($class)]
  set total 0
  foreach column $stage_columns {
    set value [count $class $column]
    append row [format " %7d" $value]
    incr total $value
    dict incr totals $column $value
  }
  if {$total == 0 && $class in {logic several unconnected}} {
    continue
  }
  set pins [expr {[dict exists $endpoints $class] ? [dict size [dict get $endpoints $class]] : 0}]
  append row [format " %7d %9s" $total [expr {$class in {several unconnected} ? "" : $pins}]]
  lappend lines $row
}
set row [format "%-32s" total]
foreach column $stage_columns {
  append row [format " %7d" [dict get $totals $column]]
}
append row [format " %7d" [llength $hold_buffers]]
lappend lines $row
if {[dict size $mixtures]} {
  lappend lines "" "buffers serving endpoints of several classes:"
  foreach {mixture value} [lsort -stride 2 -index 1 -integer -decreasing $mixtures] {
    lappend lines [format "  %6d  %s" $value $mixture]
  }
}
set text [join $lines \n]
puts $text
if {$report ne ""} {
  file mkdir [file dirname $report]
  set channel [open $report w]
  puts $channel $text
  close $channel
}
puts "HOLD COUNT DONE"
