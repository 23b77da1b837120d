# Buffering, timing repair and detailed placement

source [file join [file dirname [info script]] common.tcl]

load_stage scan_stitch
read_constraints $::env(FLOW_SDC)
check_constrained
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $repair_dont_use

# Free scan_en, which the functional constraints hold at 0, so that its net gets a buffer tree
unset_case_analysis [get_ports scan_en]

# Drop the band's density cap: it has shaped global placement, and the taps under it would fail the legality check
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Free the columns' cells: their regions have shaped global placement, and repair and clock buffers must reach them.
# A port's box keeps its cells beside the pin through legalization.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {![string match port_* [$group getName]]} { odb::dbGroup_destroy $group }
}
foreach region [$block getRegions] {
  if {![string match port_* [$region getName]]} { odb::dbRegion_destroy $region }
}

# Buffer the ports, so that every port that switches meets a buffer before any logic
buffer_ports

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
puts "flow: after buffering, worst setup slack [format %.1f [sta::worst_slack -max]] ps"
report_checks -path_delay max -group_path_count 20 -format end > $build/reports/place_buffered_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $build/reports/place_buffered_paths.txt

# Lift the cells of near-critical paths to LVT, where the variant asks for it, ahead of sizing and buffering
if {$vt_lift_slack > 0} {
  swap_faster $vt_lift_slack R L
  puts "flow: after the Vt lift, worst setup slack [format %.1f [sta::worst_slack -max]] ps"
}

repair_timing -setup {*}[expr {$setup_repair_margin > 0 ? [list -setup_margin $setup_repair_margin] : {}}]
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
puts "flow: after repair, worst setup slack [format %.1f [sta::worst_slack -max]] ps,\
  total [format %.1f [sta::total_negative_slack -max]] ps"
report_design_area
report_checks -path_delay max -group_path_count 20 -format end > $build/reports/place_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $build/reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_limits.txt
save_stage place_detail
