# Global placement

source [file join [file dirname [info script]] common.tcl]

load_stage scan
read_constraints $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $repair_dont_use

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
save_stage place_global
