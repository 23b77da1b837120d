# Global placement

source [file join [file dirname [info script]] common.tcl]

load_stage scan
read_constraints $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $repair_dont_use

global_placement -timing_driven -routability_driven -density $place_density

# Draw a port's driving chain toward its pin where the settings give a reach: the flop and the inverters and
# buffers between it and the pin, each moved along the edge's normal until its centre lies within the reach
dict for {port reach} $port_chain_reach {
  set block [ord::get_db_block]
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set limit [expr {round($reach * [$block getDefUnits])}]
  set net [[$block findBTerm $port] getNet]
  for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set over [expr {abs($x - $pin_x) + abs($y - $pin_y) - $limit}]
    if {$over > 0} {
      set shift [expr {min($over, abs($x - $pin_x)) * ($x > $pin_x ? -1 : 1)}]
      lassign [$driver getLocation] left bottom
      $driver setLocation [expr {$left + $shift}] $bottom
      puts [format "flow: %s moved %.3f um toward %s" [$driver getName] [expr {abs($shift) / double([$block getDefUnits])}] $port]
    }
    if {![regexp {^(INV|BUF|HB)} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
}

estimate_parasitics -placement
report_worst_slack -max
save_stage place_global
