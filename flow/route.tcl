# Routing

source [file join [file dirname [info script]] common.tcl]

# Read the clocked design at both corners
read_clocked_stage

# Keep signals on M2 to M7
# M1 holds only the cells' pins and rails, and M8 and M9 carry the chip's
# supply. Clock trunks stay on M5 and above, as the tree was priced.
set_routing_layers -signal $signal_layers -clock M5-M7

# Hold back routing tracks for the detailed router
set_route_adjustments

proc report_slack {step} {
  foreach corner {slow fast} {
    puts [format "route: %s %s worst setup slack %.1f ps, tns %.1f ps, hold slack %.1f ps" $step $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

# Sum the overflow that the router lists in its congestion report
# The router accepts overflow where the tracks that the layer adjustment holds
# back are still free, so its own error cannot serve as the gate.
proc overflow {report} {
  set total 0
  if {[file exists $report]} {
    set handle [open $report]
    foreach {match value} [regexp -all -inline {congestion:(\d+)} [read $handle]] { incr total $value }
    close $handle
  }
  return $total
}

proc stop_on_overflow {report step} {
  set tracks [overflow $report]
  puts "route: $step overflow $tracks tracks"
  if {$tracks > 0} {
    write_db [file rootname $::env(STAGE_OUTPUT)]_held.odb
    error "route: global route overflows by $tracks tracks after $step, see $report"
  }
}

if {$::env(ROUTE_STEP) eq "global"} {

  # Route globally, stopping on any overflow
  set report $::env(REPORT_DIR)/congestion.rpt
  file delete -force $report
  global_route -verbose \
    -allow_congestion \
    -congestion_iterations 100 \
    -congestion_report_file $report
  stop_on_overflow $report "global route"

  # Repair the last misses on the global routes
  estimate_parasitics -global_routing
  report_slack "before repair"
  set report $::env(REPORT_DIR)/congestion_repair.rpt
  file delete -force $report
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_repair_margin
  hold_spare_flops 0
  repair_timing -hold -hold_margin 10
  hold_spare_flops 1
  detailed_placement
  global_route -end_incremental -congestion_report_file $report

  # Route every net again when the incremental pass leaves overflow
  # The incremental pass reroutes only the nets that repair touched, so the
  # repair buffers' demand in the MAC band can stay over capacity there, while
  # a full pass with its congestion iterations moves the neighbours too.
  if {[overflow $report] > 0} {
    puts "route: incremental pass left [overflow $report] tracks of overflow, routing every net again"
    file delete -force $report
    global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $report
  }
  stop_on_overflow $report "repair"
  estimate_parasitics -global_routing
  report_slack "after repair"

  # Stop ahead of detailed routing on a setup miss over 5% of the period
  # The held design is kept under another name, so that make does not go on.
  set period [get_property [get_clocks clk] period]
  set worst [worst_slack -max]
  if {$worst < -0.05 * $period} {
    write_db [file rootname $::env(STAGE_OUTPUT)]_held.odb
    error [format "route: setup misses by %.1f ps, over 5%% of the %.0f ps period" [expr {-$worst}] $period]
  }
  write_db $::env(STAGE_OUTPUT)

} else {

  # Draw the coefficient macro's pin access when it lies on its side
  if {$coefficient_access ne "none"} {
    source [file join [file dirname [info script]] coefficient_access.tcl]
  }

  # Route in detail
  detailed_route \
    -bottom_routing_layer $bottom_signal_layer \
    -top_routing_layer $top_signal_layer \
    -output_drc $::env(REPORT_DIR)/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

  # Fill the rows
  filler_placement $fill_cells
  global_connect
  check_placement

  # Count what the checker still finds
  drt::check_drc -output_file $::env(REPORT_DIR)/final_drc.rpt
  set violations 0
  if {[file exists $::env(REPORT_DIR)/final_drc.rpt]} {
    set handle [open $::env(REPORT_DIR)/final_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
  }
  puts "route: $violations violations after fill"

  write_db $::env(STAGE_OUTPUT)
  write_def [file rootname $::env(STAGE_OUTPUT)].def
  write_verilog [file rootname $::env(STAGE_OUTPUT)].v
  write_verilog -include_pwr_gnd [file rootname $::env(STAGE_OUTPUT)]_power.v

  # Time the extracted wires
  # Extraction refuses a layout with shorts, so the global routes stand in.
  if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    puts "route: no extraction ($message), timing on the global routes"
    estimate_parasitics -global_routing
    report_slack "global routes"
  } else {
    write_spef [file rootname $::env(STAGE_OUTPUT)].spef
    read_spef [file rootname $::env(STAGE_OUTPUT)].spef
    report_slack "extracted"
  }
}
