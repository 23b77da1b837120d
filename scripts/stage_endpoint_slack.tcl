# Setup slack per endpoint in the flow's own timing

foreach name {STAGE_INPUT ENDPOINT_SPEF ENDPOINT_FILE FLOW_SDC FLOW_BUILD FLOW_TOP} {
  if {![info exists ::env($name)]} {
    puts "endpoint_slack: FAIL, $name is not set"
    exit 1
  }
}
foreach file [list $::env(STAGE_INPUT) $::env(ENDPOINT_SPEF)] {
  if {![file readable $file]} {
    puts "endpoint_slack: FAIL, no $file"
    exit 1
  }
}

# Read the stage's database and parasitics as the stage timed them
# With ENDPOINT_SPEF_FIRST the parasitics are also read ahead of the constraints, as a stage does that is
# given them from outside.
source [file join [file dirname [info script]] .. flow common.tcl]
set parasitics {}
if {[info exists ::env(ENDPOINT_SPEF_FIRST)]} { set parasitics [list slow $::env(ENDPOINT_SPEF) fast $::env(ENDPOINT_SPEF)] }
read_clocked_stage {slow SS fast FF} $parasitics
read_spef $::env(ENDPOINT_SPEF)

# List each endpoint's worst setup slack at SS up to a ceiling
set ceiling 60.0
if {[info exists ::env(ENDPOINT_CEILING_PS)]} { set ceiling $::env(ENDPOINT_CEILING_PS) }
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $ceiling]
set handle [open $::env(ENDPOINT_FILE) w]
puts $handle "endpoint\tslack_ps"
foreach path_end $ends {
  puts $handle "[get_full_name [get_property $path_end endpoint]]\t[get_property $path_end slack]"
}
close $handle
puts "endpoint_slack: [llength $ends] endpoints under $ceiling ps at SS in $::env(ENDPOINT_FILE)"
if {![llength $ends]} {
  puts "endpoint_slack: FAIL, no endpoint under $ceiling ps"
  exit 1
}
