# Worst paths of one corner and mode on a routed database with its extracted parasitics

source flow/minicoy_ice/setup.tcl
set corner $::env(EXCERPT_CORNER)
set mode $::env(EXCERPT_MODE)
set output $::env(EXCERPT_OUTPUT)
set database $::env(EXCERPT_ODB)
set parasitics $::env(EXCERPT_SPEF)
set constraints [expr {[info exists ::env(EXCERPT_SDC)] ? $::env(EXCERPT_SDC) : "constraints/${top}_${mode}.sdc"}]
foreach path [list $database $parasitics $constraints] {
  if {![file readable $path]} {
    error "$path is missing"
  }
}
if {$corner ni [list $setup_corner $hold_corner]} {
  error "corner $corner is neither $setup_corner nor $hold_corner"
}
set check [expr {$corner eq $setup_corner ? "setup" : "hold"}]
set delay [expr {$check eq "setup" ? "max" : "min"}]

# One corner per session, as sign-off times it. The SDC is read after the
# parasitics, because the port budgets count from the clock arrival it
# measures.
# clk and pclk are asynchronous, and every crossing has its own bound, so
# the warning that they share no period is left out of the report.
suppress_message STA 1212
suppress_message STA 1010
define_corners $corner
foreach lib [concat [corner_libs $corner_name($corner)] $macro_libs] {
  read_liberty $lib
}
read_db $database
read_spef $parasitics
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {source $constraints} message]
set log [sta::redirect_string_end]
if {$failed || [regexp -line {(?:Warning|Error)} $log]} {
  puts $log
  error "reading $constraints: $message"
}

set lines {}
proc section {title} {
  global lines
  lappend lines "" "== $title"
}

# One line a path, then the worst one in full
proc worst_paths {title full args} {
  global lines delay
  section $title
  set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 5 -endpoint_path_count 1 {*}$args]
  set rows {}
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    lappend rows [list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name $endpoint] $endpoint]
  }
  set rows [lrange [lsort -real -index 0 $rows] 0 4]
  if {![llength $rows]} {
    error "$title: no path"
  }
  lappend lines [format "%10s  %s" "slack ps" "startpoint -> endpoint"]
  foreach row $rows {
    lassign $row slack from to
    lappend lines [format "%10.2f  %s -> %s" $slack $from $to]
  }

  if {!$full} {
    puts "excerpt: $title: [llength $rows] paths"
    return
  }

  # An endpoint can sit in more than one path group, so only the first
  # path of the report is kept.
  sta::redirect_string_begin
  report_checks -path_delay $delay -to [lindex $rows 0 3] -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock -fields {slew cap} -digits 2
  set text [string trim [sta::redirect_string_end]]
  set second [string first "Startpoint:" $text 1]
  if {$second > 0} {
    set text [string trim [string range $text 0 $second-1]]
  }
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    error "$title: the worst path was not reported"
  }
  lappend lines "" "worst path in full:" $text
  puts "excerpt: $title: [llength $rows] paths"
}

set label "$check, $mode mode, [string toupper $corner]"

# Registers behind a clock gate whose test enable is held at 1 get no
# clock edge in OpenSTA, so in the shift mode their paths are missing. The
# report says how many endpoints have no check in this session. Cell
# outputs that drive nothing are endpoints too and are not counted.
set endpoints 0
set unchecked 0
foreach pin [sta::endpoints] {
  if {[$pin is_driver] && ![$pin is_top_level_port]} {
    continue
  }
  incr endpoints
  set slack [get_property $pin slack_$delay]
  if {$slack eq "" || abs($slack) > 1e6} {
    incr unchecked
  }
}
lappend lines "" "note: $unchecked of $endpoints register, macro and port endpoints have no $check check\
  in the $mode mode here (exceptions, and registers that get no clock edge)."
worst_paths "five worst $label paths" 1

# clock gate enables
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set enables [get_pins -quiet -of_objects $gates -filter "lib_pin_name == ENA"]
if {![llength $enables]} {
  error "no clock gate enable pins found"
}
worst_paths "five worst $label checks at the [llength $enables] clock gate enables" 0 -to $enables

# layer use
# Segment lengths are the drawn ones, with their end extensions.
if {[info exists ::env(EXCERPT_LAYERS)]} {
  section "signal wiring by layer (routed nets, not the supply)"
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set lengths {}
  set vias {}
  set nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    incr nets
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          dict incr vias "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
        } else {
          dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
        }
      }
    }
  }
  if {$nets == 0 || ![dict size $lengths]} {
    error "no routed signal net"
  }
  set total 0
  dict for {layer length} $lengths {
    incr total $length
  }
  lappend lines "$nets routed nets, [format %.0f [expr {double($total) / $micron}]] um of wire"
  lappend lines [format "%-6s %12s %7s" layer "length um" share]
  foreach layer [lsort -dictionary [dict keys $lengths]] {
    set length [dict get $lengths $layer]
    lappend lines [format "%-6s %12.0f %6.1f%%" $layer [expr {double($length) / $micron}] [expr {100.0 * $length / $total}]]
  }
  lappend lines "" [format "%-8s %10s" vias count]
  foreach pair [lsort -dictionary [dict keys $vias]] {
    lappend lines [format "%-8s %10d" $pair [dict get $vias $pair]]
  }
}

set channel [open $output w]
puts $channel [join [lrange $lines 1 end] \n]
close $channel
puts "excerpt: $label written to $output"
