# Hold buffer classes

# Check the inputs
foreach name {STAGE_INPUT FLOW_SDC FLOW_BUILD FLOW_TOP} {
  if {![info exists ::env($name)]} {
    puts "hold_buffers: FAIL, $name is not set"
    exit 1
  }
}
if {![file readable $::env(STAGE_INPUT)]} {
  puts "hold_buffers: FAIL, no database $::env(STAGE_INPUT)"
  exit 1
}
set root [file normalize [file join [file dirname [info script]] ..]]
set crossing_file [file join $root signoff $::env(FLOW_TOP).design.toml]
if {[info exists ::env(HOLD_CROSSINGS)]} { set crossing_file $::env(HOLD_CROSSINGS) }
if {![file readable $crossing_file]} {
  puts "hold_buffers: FAIL, no crossing list $crossing_file"
  exit 1
}

# Read the stage as the flow repairs it
# scan_en stays free, so the shift paths are timed beside the functional ones.
source [file join $root flow common.tcl]
read_clocked_stage
estimate_parasitics -placement
set block [ord::get_db_block]
puts "hold_buffers: $::env(STAGE_INPUT)"

# Read the crossings' source registers and ports
set crossing_sources {}
set section ""
set collecting 0
set handle [open $crossing_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*\[\[?([a-z_.]+)\]\]?} $line -> section]} { set collecting 0 }
  if {$section ne "crossing"} continue
  if {[regexp {^\s*from\s*=} $line]} { set collecting 1 }
  if {!$collecting} continue
  foreach {match name} [regexp -all -inline {"([^"]+)"} $line] {
    lappend crossing_sources [string map {[ \\[ ] \\]} $name]
  }
  if {[string match *\]* [regsub -all {"[^"]*"} $line ""]]} { set collecting 0 }
}
close $handle
if {![llength $crossing_sources]} {
  puts "hold_buffers: FAIL, $crossing_file lists no crossing"
  exit 1
}
puts "hold_buffers: [llength $crossing_sources] crossing sources from [file tail $crossing_file]"

# Find the buffers that hold repair inserted
# repair_timing -hold names its buffers holdN, in this stage and any earlier one.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![string match {hold[0-9]*} [$inst getName]]} continue
  set cell [get_cells [$inst getName]]
  if {![get_property [lindex [get_lib_cells -of_objects $cell] 0] is_buffer]} {
    puts "hold_buffers: FAIL, [$inst getName] ([[$inst getMaster] getName]) is named as a hold buffer but is no buffer"
    exit 1
  }
  dict set hold_buffers [$inst getName] $inst
}
if {![dict size $hold_buffers]} {
  puts "hold_buffers: FAIL, no hold buffer in $::env(STAGE_INPUT)"
  exit 1
}
puts "hold_buffers: [dict size $hold_buffers] hold buffers"

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return ""
}

# Group the buffers into chains
# A chain starts at a buffer whose driver is no hold buffer and takes in every
# hold buffer that it drives, directly or through others.
set chain_of {}
set chain_count 0
dict for {name inst} $hold_buffers {
  set net [[input_iterm $inst] getNet]
  set fed_by_hold 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $hold_buffers [[$iterm getInst] getName]]} { set fed_by_hold 1 }
  }
  if {$fed_by_hold} continue
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    dict set chain_of [$current getName] $chain_count
    set out [[output_iterm $current] getNet]
    if {$out eq "NULL"} continue
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal] && [dict exists $hold_buffers [[$iterm getInst] getName]]} {
        lappend pending [$iterm getInst]
      }
    }
  }
  incr chain_count
}
if {[dict size $chain_of] != [dict size $hold_buffers]} {
  puts "hold_buffers: FAIL, [expr {[dict size $hold_buffers] - [dict size $chain_of]}] hold buffers sit in a loop of hold buffers"
  exit 1
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc is_crossing_source {name} {
  foreach pattern $::crossing_sources {
    if {[string match $pattern $name] || [string match "$pattern\[\[\$\]*" $name]} { return 1 }
  }
  return 0
}

proc clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      set net [$iterm getNet]
      if {$net ne "NULL"} { return [$net getName] }
    }
  }
  return ""
}

# Name the class of one timing path by its endpoint, then by its startpoint
proc path_class {path} {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set start_name [plain [get_full_name $start]]
  if {![get_property $end is_port]} {
    set end_inst [$::block findInst [get_full_name [get_cells -of_objects $end]]]
    if {[[$end_inst getMaster] isBlock]} { return macro }
    if {[get_property $end lib_pin_name] eq "SI"} { return shift }
    if {[string match $::synchronizer_stages [plain [$end_inst getName]]]} { return crossing }
  }
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  if {[is_crossing_source $start_name] && $start_clock ne "" && $end_clock ne ""} {
    if {[get_full_name $start_clock] ne [get_full_name $end_clock]} { return crossing }
  }
  return functional
}

# Check that the crossing names reach the design
set synchronizer_stages [string map {stage1 {stage[12]}} $synchronizer_first_stage]
set synchronizers 0
set sources_found {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[string match $synchronizer_stages $name]} { incr synchronizers }
  foreach pattern $crossing_sources {
    if {[string match $pattern $name] || [string match "$pattern\[\[\$\]*" $name]} { dict set sources_found $pattern 1 }
  }
}
foreach port [get_ports *] {
  foreach pattern $crossing_sources {
    if {[string match $pattern [get_full_name $port]]} { dict set sources_found $pattern 1 }
  }
}
foreach pattern $crossing_sources {
  if {![dict exists $sources_found $pattern]} {
    puts "hold_buffers: FAIL, crossing source $pattern matches no register or port"
    exit 1
  }
}
if {!$synchronizers} {
  puts "hold_buffers: FAIL, no synchronizer stage matches $synchronizer_stages"
  exit 1
}
puts "hold_buffers: $synchronizers synchronizer stages"

# Classify each buffer by the worst hold path through its output
set classes {functional shift macro crossing}
foreach class $classes {
  dict set buffers $class 0
  dict set endpoints $class {}
  dict set chains $class {}
}
set shift_leaf 0
set shift_apart 0
set unclassified {}
set listing [file join $::env(REPORT_DIR) hold_buffers_[file rootname [file tail $::env(STAGE_INPUT)]].tsv]
set listing_file [open $listing w]
puts $listing_file "buffer\tclass\tstartpoint\tendpoint"
dict for {name inst} $hold_buffers {
  set output [get_pins $name/[[[output_iterm $inst] getMTerm] getName]]
  set paths [find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    lappend unclassified $name
    continue
  }
  set path [lindex $paths 0]
  set class [path_class $path]
  dict incr buffers $class
  dict set endpoints $class [get_full_name [get_property $path endpoint]] 1
  dict set chains $class [dict get $chain_of $name] 1
  puts $listing_file "$name\t$class\t[get_full_name [get_property $path startpoint]]\t[get_full_name [get_property $path endpoint]]"

  # Tell shift paths inside one leaf from those between leaves
  if {$class eq "shift"} {
    set start [get_property $path startpoint]
    set end_cell [get_cells -of_objects [get_property $path endpoint]]
    set start_leaf ""
    if {![get_property $start is_port]} { set start_leaf [clock_net [$block findInst [get_full_name [get_cells -of_objects $start]]]] }
    if {$start_leaf ne "" && $start_leaf eq [clock_net [$block findInst [get_full_name $end_cell]]]} {
      incr shift_leaf
    } else {
      incr shift_apart
    }
  }
}

close $listing_file
puts "hold_buffers: each buffer's class and path in $listing"

# Report the classes, largest first
set total 0
set rows [lsort -integer -decreasing -index 1 [lmap class $classes { list $class [dict get $buffers $class] }]]
foreach row $rows {
  lassign $row class count
  puts [format "hold_buffers: %-10s %5d buffers, %5d endpoints, %5d chains" $class $count \
    [dict size [dict get $endpoints $class]] [dict size [dict get $chains $class]]]
  incr total $count
}
if {$shift_leaf + $shift_apart} {
  puts "hold_buffers: shift buffers between flops on one leaf net $shift_leaf, on different leaf nets $shift_apart"
}
puts "hold_buffers: total $total buffers of [dict size $hold_buffers] found, in $chain_count chains"

if {[llength $unclassified]} {
  puts "hold_buffers: FAIL, [llength $unclassified] buffers carry no timed hold path, first [lindex $unclassified 0]"
  exit 1
}
if {$total != [dict size $hold_buffers]} {
  puts "hold_buffers: FAIL, the classes hold $total buffers of [dict size $hold_buffers]"
  exit 1
}
puts "hold_buffers: PASS"
exit 0
