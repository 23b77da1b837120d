# Utilization of the core

# Read the database
if {![info exists ::env(STAGE_INPUT)] || ![file readable $::env(STAGE_INPUT)]} {
  puts "utilization: FAIL, no database to read"
  exit 1
}
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "utilization: FAIL, $::env(STAGE_INPUT) holds no design"
  exit 1
}

# Sum the areas by kind
# Fill and decap cells (LEF class CORE SPACER) are left out, as sign-off does.
set units [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set core_area [expr {([$core xMax] - [$core xMin]) / $units * ([$core yMax] - [$core yMin]) / $units}]
set areas [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
set counts [dict create cells 0 taps 0 macros 0 fill 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set kind fill
  } else {
    set kind cells
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  dict incr counts $kind
}
if {[dict get $counts cells] == 0 || $core_area <= 0} {
  puts "utilization: FAIL, no cells or no core in $::env(STAGE_INPUT)"
  exit 1
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization: core %.1f um2, cells %d (%.1f um2), taps %d (%.1f um2), macros %d (%.1f um2), fill %d" \
  $core_area [dict get $counts cells] [dict get $areas cells] [dict get $counts taps] [dict get $areas taps] \
  [dict get $counts macros] [dict get $areas macros] [dict get $counts fill]]

# Hold the figure to its range
set minimum 0
set maximum 100
if {[info exists ::env(UTILIZATION_MIN)]} { set minimum $::env(UTILIZATION_MIN) }
if {[info exists ::env(UTILIZATION_MAX)]} { set maximum $::env(UTILIZATION_MAX) }
if {$utilization < $minimum || $utilization > $maximum} {
  puts [format "utilization: FAIL, %.2f%% outside %s%% to %s%%" $utilization $minimum $maximum]
  exit 1
}
puts [format "utilization: PASS, %.2f%% within %s%% to %s%%" $utilization $minimum $maximum]
exit 0
