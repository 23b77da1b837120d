# Timing ECO on the routed design

source [file join [file dirname [info script]] common.tcl]

# Read the routed design at both corners
read_clocked_stage

# Route on the layers and with the adjustments of the routing stage
set_routing_layers -signal $signal_layers -clock M5-M7
set_route_adjustments
set block [ord::get_db_block]
set output [file rootname $::env(STAGE_OUTPUT)]

# Extract the wires, or read sign-off's parasitics where given
# Extraction refuses a layout with shorts, so the global routes stand in.
proc extract_wires {} {
  if {[catch {extract_parasitics -ext_model_file $::platform/rcx_patterns.rules} message]} {
    puts "eco: no extraction ($message), timing on the global routes"
    estimate_parasitics -global_routing
    return
  }
  write_spef $::output.spef
  read_spef $::output.spef
}

proc load_parasitics {} {
  if {[info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)]} {
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
  } else {
    extract_wires
  }
}

proc report_slack {step} {
  foreach corner {slow fast} {
    puts [format "eco: %s %s worst setup slack %.1f ps, tns %.1f ps, hold slack %.1f ps, tns %.1f ps" $step $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

proc write_outputs {output} {
  write_db $output.odb
  write_def $output.def
  write_verilog $output.v
  write_verilog -include_pwr_gnd ${output}_power.v
}

# Keep the routed design, and stop when nothing misses
# The outputs are written ahead of extraction, which drops the router's patches.
write_outputs $output
load_parasitics
report_slack "routed"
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
repair_timing -hold -hold_margin 5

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
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_eco.rpt
detailed_route \
  -bottom_routing_layer M1 \
  -top_routing_layer $top_signal_layer \
  -output_drc $::env(REPORT_DIR)/eco_drc.rpt \
  -verbose 1

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement
drt::check_drc -output_file $::env(REPORT_DIR)/eco_final_drc.rpt
set violations 0
if {[file exists $::env(REPORT_DIR)/eco_final_drc.rpt]} {
  set handle [open $::env(REPORT_DIR)/eco_final_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
puts "eco: $violations violations after fill"

write_outputs $output
extract_wires
report_slack "repaired"
