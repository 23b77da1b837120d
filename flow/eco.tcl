# Timing ECO on the routed design

source [file join [file dirname [info script]] common.tcl]

# Read the routed design at both corners
read_clocked_stage

# Route on the layers and with the adjustments of the routing stage
set_routing_layers -signal $signal_layers -clock M5-M7
set_route_adjustments
set block [ord::get_db_block]
set output [file rootname $::env(STAGE_OUTPUT)]

# Read sign-off's parasitics where given, else extract the wires
proc load_parasitics {} {
  if {[info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)]} {
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
  } else {
    extract_wires eco $::output
  }
}

# Signal nets named by the checker's markers in a report, and with neighbours, the nets of every cell
# and macro pin within reach of a marker
proc marker_nets {report {reach 0.0}} {
  set nets {}
  if {![file exists $report]} { return $nets }
  set handle [open $report]
  set boxes {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
        add_signal_net nets [$::block findNet [string map {\\ {}} $name]]
      }
    }
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
  }
  close $handle
  if {$reach <= 0.0} { return $nets }
  set dbu [$::block getDefUnits]
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set margin [expr {round($reach * $dbu)}]
    set window [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    foreach inst [$::block getInsts] {
      if {![overlaps $window [$inst getBBox]]} continue
      foreach iterm [$inst getITerms] {
        if {[[$inst getMaster] isBlock] && ![overlaps $window [$iterm getBBox]]} continue
        add_signal_net nets [$iterm getNet]
      }
    }
  }
  return $nets
}

proc overlaps {window box} {
  lassign $window x1 y1 x2 y2
  expr {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1}
}

proc add_signal_net {nets_name net} {
  upvar $nets_name nets
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && ![dict exists $::drawn_access [$net getName]]} {
    dict set nets [$net getName] $net
  }
}

# Leave alone the nets whose coefficient macro pin access the route stage drew, since routing them afresh
# would drop it
set drawn_access {}
if {$coefficient_access ne "none"} {
  foreach inst [$block getInsts] {
    if {![string match [lindex $coefficient_macro 0] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set drawn_access [[$iterm getNet] getName] 1 }
    }
  }
}

# Route again the nets that the router left with markers, with their neighbours, a round for each reach
# The detailed router can end with a few markers at a dense macro pin face. Routed afresh from new
# guides, together with the nets around them, they find other tracks; alone, one was left open.
set round 0
foreach reach $marker_reaches {
  incr round
  set report $::env(REPORT_DIR)/eco_markers_$round.rpt
  file delete -force $report
  drt::check_drc -output_file $report
  set nets [marker_nets $report $reach]
  if {![dict size $nets]} break
  puts "eco: round $round, [dict size [marker_nets $report]] nets with markers, [dict size $nets] with their neighbours"
  global_route -start_incremental
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_markers_$round.rpt
  detailed_route \
    -bottom_routing_layer $bottom_signal_layer \
    -top_routing_layer $top_signal_layer \
    -output_drc $::env(REPORT_DIR)/eco_markers_route_$round.rpt \
    -verbose 1
}
set report $::env(REPORT_DIR)/eco_markers_final.rpt
file delete -force $report
drt::check_drc -output_file $report
puts "eco: markers left on [dict size [marker_nets $report]] nets"

# Keep the routed design, and stop when nothing misses
# The outputs are written ahead of extraction, which drops the router's patches.
write_outputs $output
load_parasitics
report_stage_slack eco "routed"
if {[worst_slack -max] >= 0 && [worst_slack -min] >= 0} {
  puts "eco: no setup or hold miss, the routed design is kept"
  exit 0
}

# Record the cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Repair the misses
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0
hold_spare_flops 0
repair_timing -hold -hold_margin 5
hold_spare_flops 1

# Legalize the new and resized cells alone
# Every other cell is locked, so that the routing around it stays valid.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}
puts "eco: [llength $changed] cells new or resized"

# Reroute the nets of the changed cells
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
puts "eco: [dict size $touched] nets to route again"
route_again $touched eco

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement
drt::check_drc -output_file $::env(REPORT_DIR)/eco_final_drc.rpt
puts "eco: [marker_count $::env(REPORT_DIR)/eco_final_drc.rpt] violations after fill"

write_outputs $output
extract_wires eco $output
report_stage_slack eco "repaired"
