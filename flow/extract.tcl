# Parasitics of a routed layout

source [file join [file dirname [info script]] common.tcl]

read_layout $::env(STAGE_INPUT)

# Give each via layer the kit's resistance, which its LEF leaves out
set handle [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $handle] \n] {
  if {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kilohms}]
    incr cuts
  }
}
close $handle
if {!$cuts} { error "no via resistance in $platform/setRC.tcl" }
puts "extract: $cuts via layers given the kit's resistance"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_OUTPUT)
puts "extract: wrote $::env(STAGE_OUTPUT)"
