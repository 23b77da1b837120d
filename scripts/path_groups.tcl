# Slack by path group

# Check the inputs
foreach name {STAGE_INPUT FLOW_SDC FLOW_BUILD FLOW_TOP PATH_GROUPS_CORNER} {
  if {![info exists ::env($name)]} {
    puts "path_groups: FAIL, $name is not set"
    exit 1
  }
}
set inputs [list $::env(STAGE_INPUT) $::env(FLOW_SDC)]
if {[info exists ::env(PATH_GROUPS_SPEF)]} { lappend inputs $::env(PATH_GROUPS_SPEF) }
foreach file $inputs {
  if {![file readable $file]} {
    puts "path_groups: FAIL, cannot read $file"
    exit 1
  }
}

# Pick the corner and its check
# Each corner is timed in a session of its own, as sign-off does: the SDC places the port delays at the
# register closest to the mean clock arrival, and with two corners loaded that register can differ.
set corner $::env(PATH_GROUPS_CORNER)
if {![dict exists {slow 1 fast 1} $corner]} {
  puts "path_groups: FAIL, PATH_GROUPS_CORNER is $corner, not slow or fast"
  exit 1
}
set code [dict get {slow SS fast FF} $corner]
set check [dict get {slow setup fast hold} $corner]
set side [dict get {slow max fast min} $corner]
set mode [lindex [split [file tail $::env(FLOW_SDC)] .] end-1]

# Read the design
source [file join [file dirname [info script]] .. flow common.tcl]
read_liberties [list $corner $code]
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# Read or extract the parasitics
if {[info exists ::env(PATH_GROUPS_SPEF)]} {
  set spef $::env(PATH_GROUPS_SPEF)
} else {
  set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : [file dirname $::env(STAGE_INPUT)]}]
  set spef [file join $report_dir path_groups_${mode}_$corner.spef]
  if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    puts "path_groups: FAIL, no extraction ($message)"
    exit 1
  }
  write_spef $spef
}
read_spef $spef

# Read the constraints with the clocks propagated
# The SDC asks for clock arrivals before its port delays, so the parasitics are read again after it,
# to avoid timing nets on the reduced models that those queries left behind.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
puts "path_groups: $::env(STAGE_INPUT), mode $mode, corner $code, parasitics $spef"

set failures 0
proc fail {text} {
  puts "path_groups: FAIL, $text"
  incr ::failures
}

# Read the worst slack from the end-point report
proc reported_worst {} {
  with_output_to_variable text { report_checks -path_delay $::side -format end -group_path_count 1 -digits 3 }
  set slacks {}
  foreach line [split $text \n] {
    if {[regexp {^\S+ \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} { lappend slacks $slack }
  }
  if {![llength $slacks]} { return "" }
  return [tcl::mathfunc::min {*}$slacks]
}

proc path_text {path} {
  return "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}

# Report the worst path of the mode
set overall [worst_slack -$side]
set reported [reported_worst]
if {$reported eq ""} {
  fail "no end point in the $check report"
} elseif {abs($reported - $overall) > 0.01} {
  fail [format "the %s report reads %.3f ps, the timer %.3f ps" $check $reported $overall]
}
set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
puts [format "path_groups: %s %s %s worst %+.1f ps, %s" $mode $check $code $overall [path_text $path]]

# Stop here outside functional mode, where only the worst path is wanted
if {$mode ne "func"} {
  if {$failures} {
    puts "path_groups: FAIL, $failures findings"
    exit 1
  }
  puts "path_groups: PASS"
  exit 0
}

# Sort the registers into units by instance name, first match wins
# The shadow configuration registers are a unit of their own, because they load only while the data path
# is disabled and fan out to every stage.
set units {
  configuration {u_control.u_cdc_config.cfg_*}
  control       {u_control.*}
  nco           {u_front_end.u_nco.*}
  mixer         {u_front_end.u_mixer.*}
  halfband      {u_front_end.u_first_halfband.* u_front_end.u_second_halfband.*}
  mac           {u_zoom.lane*.u_mac.*}
  tree          {u_zoom.u_tree.*}
  coefficient   {u_zoom.u_coef_memory.* u_zoom.bank_3*}
  zoom          {u_zoom.*}
  stream        {u_stream.*}
  envelope      {u_envelope.* trig_out* trigger_transport*}
  record        {u_record.*}
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [string map {\\ {}} [$inst getName]] 1 }
}
proc unit_of {name} {
  if {[dict exists $::macros $name]} { return macro }
  foreach {unit patterns} $::units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $unit }
    }
  }
  return other
}

# Name the group of a path by its start and end, first match wins
# Chain paths into SI pins are timed in functional mode too, so they get a group of their own instead of
# counting toward the unit that they pass through.
proc group_of {from to pin from_clock to_clock start} {
  if {$start eq "out_ready"} { return out_ready }
  if {$from eq "input" || $to eq "output"} { return ports }
  if {$from eq "macro" || $to eq "macro"} { return macros }
  if {$from_clock ne "" && $to_clock ne "" && $from_clock ne $to_clock} { return crossings }
  if {$pin eq "SI"} { return "scan chain" }
  if {$from eq "configuration" && $to ni {configuration control}} { return configuration }
  if {$from eq "mac" && $to eq "mac"} { return "mac accumulate" }
  if {$from eq "coefficient" && $to eq "mac"} { return "coefficient broadcast" }
  switch $to {
    tree { return "adder tree" }
    nco { return nco }
    mixer { return mixers }
    halfband { return halfbands }
    mac - coefficient - zoom { return "zoom other" }
    stream { return stream }
    envelope { return envelope }
    record { return record }
    control - configuration { return control }
  }
  return other
}
set groups {out_ready ports macros crossings "scan chain" configuration nco mixers halfbands "mac accumulate" \
  "coefficient broadcast" "adder tree" "zoom other" stream envelope record control}

# Collect the start points by unit and clock: register clock pins, macro clock pins and input ports
# Units that hold registers of both clocks are split, so that a crossing cannot hide a path inside one clock.
set starts {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict lappend starts [list [unit_of [get_full_name [get_cells -of_objects $pin]]] [get_name $clock]] $pin
  }
}
dict set starts input [all_inputs -no_clocks]
puts "path_groups: start points [join [lmap {key pins} $starts { list {*}$key [llength $pins] }] {, }]"

# Time each start unit to every end point, one worst path per end point
# The worst path from each unit to each end point is kept, so a group's worst path is found even where
# another group's path is worse at the same end point.
set worst {}
set ends {}
set unit_cache {}
dict for {key pins} $starts {
  set from [lindex $key 0]
  foreach path [find_timing_paths -from $pins -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[string first / $endpoint] < 0} {
      set to output
      set pin ""
    } else {
      set pin [file tail $endpoint]
      set inst [string range $endpoint 0 end-[expr {[string length $pin] + 1}]]
      if {![dict exists $unit_cache $inst]} { dict set unit_cache $inst [unit_of $inst] }
      set to [dict get $unit_cache $inst]
    }
    set from_clock [get_property $path startpoint_clock]
    set to_clock [get_property $path endpoint_clock]
    if {$from_clock ne ""} { set from_clock [get_name $from_clock] }
    if {$to_clock ne ""} { set to_clock [get_name $to_clock] }
    set group [group_of $from $to $pin $from_clock $to_clock [get_full_name [get_property $path startpoint]]]
    set slack [get_property $path slack]
    if {![dict exists $ends $group $endpoint] || $slack < [dict get $ends $group $endpoint]} {
      dict set ends $group $endpoint $slack
    }
    if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $slack [path_text $path]]
    }
  }
}

# Print one line a group
foreach group [concat $groups [expr {[dict exists $worst other] ? "other" : ""}]] {
  if {![dict exists $worst $group]} {
    if {$group eq "crossings" && $check eq "hold"} {
      puts "path_groups: $mode $check $code [format %-22s $group] no hold check, set_false_path -hold in the constraints"
    } else {
      fail "group $group matches no $check path"
    }
    continue
  }
  lassign [dict get $worst $group] slack text
  set failing 0
  foreach value [dict values [dict get $ends $group]] { if {$value < 0} { incr failing } }
  puts [format "path_groups: %s %s %s %-22s %+8.1f ps  %5d end points, %5d failing  %s" $mode $check $code $group $slack \
    [dict size [dict get $ends $group]] $failing $text]
}

# Hold the groups to the whole design's worst path
set least [tcl::mathfunc::min {*}[lmap {group entry} $worst { lindex $entry 0 }]]
if {abs($least - $overall) > 0.01} {
  fail [format "the groups' worst is %.3f ps, the design's %.3f ps" $least $overall]
}

if {$failures} {
  puts "path_groups: FAIL, $failures findings"
  exit 1
}
puts "path_groups: PASS"
exit 0
