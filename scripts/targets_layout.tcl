# Outline, core, macros and cell flavors of the final database

read_db $::env(TARGETS_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "targets: $::env(TARGETS_ODB) holds no block"
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# outline and core
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "TARGET die %.3f %.3f" [microns [$die dx]] [microns [$die dy]]]
puts [format "TARGET core %.3f %.3f" [microns [$core dx]] [microns [$core dy]]]

# macros and standard cells by flavor
set flavors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    puts [format "TARGET macro %s %s %.3f" [$inst getName] [$master getName] \
      [expr {[microns [$box getDX]] * [microns [$box getDY]]}]]
    continue
  }
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavor]} {
    error "targets: [$master getName] has no threshold flavor in its name"
  }
  dict incr flavors $flavor
}
dict for {flavor count} $flavors {
  puts "TARGET cells $flavor $count"
}
