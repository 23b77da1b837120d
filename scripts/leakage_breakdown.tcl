# Standard-cell leakage by flavor and cell group

# Read the typical libraries and the database as the leakage step does
if {![info exists ::env(STAGE_INPUT)] || ![file readable $::env(STAGE_INPUT)]} {
  puts "leakage_breakdown: FAIL, no database to read"
  exit 1
}
source [file join [file dirname [info script]] .. flow settings.tcl]
# LEAKAGE_FLAVORS narrows the flavors read, to show what the figure does with a library missing
set flavors $vt_flavors
if {[info exists ::env(LEAKAGE_FLAVORS)]} { set flavors $::env(LEAKAGE_FLAVORS) }
source [file join [file dirname [info script]] tt_libraries.tcl]
read_tt_libraries $flavors
read_db $::env(STAGE_INPUT)
puts "leakage_breakdown: $::env(STAGE_INPUT)"

# Take the step's own total from the power report
with_output_to_variable text { report_power -digits 6 }
set found {}
foreach group {Macro Pad Total} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)\\s" $text -> leakage] || ![string is double -strict $leakage]} {
    puts "leakage_breakdown: FAIL, no $group leakage in the power report"
    exit 1
  }
  dict set found $group $leakage
}
set step_total [expr {([dict get $found Total] - [dict get $found Macro] - [dict get $found Pad]) * 1e6}]

# Sort every instance into one group
# Buffers are told by the names that the tree builder, repair and the scan stage give them. Clock gates count
# with the tree, since report_power puts them in its clock group.
proc cell_group {name master liberty} {
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} { return fill }
  if {[$master isBlock]} { return macro }
  if {[string match spare_* $name]} { return spares }
  if {[regexp {^(clkbuf|clkload|clock_macro_buffer)} $name]} { return clock_tree }
  if {$liberty ne "NULL" && [get_property $liberty is_clock_gate]} { return clock_tree }
  if {[regexp {^hold[0-9]+$} $name]} { return hold }
  if {[regexp {^(rebuffer|load_slew|split|wire|max_length|max_cap|input|output)[0-9]+$|^scan_in_buffer_} $name]} {
    return buffers
  }
  if {$liberty ne "NULL" && [get_property $liberty is_sequential]} { return registers }
  return logic
}

# Sum the leakage of each instance at the step's default activity
set table_path ""
if {[info exists ::env(LEAKAGE_TABLE)]} {
  set table_path $::env(LEAKAGE_TABLE)
  file mkdir [file dirname $table_path]
  set table [open $table_path w]
  puts $table "instance\tcell\tflavor\tgroup\tleakage_w"
}
set sums [dict create]
set missing [dict create]
set zero [dict create]
set macro_sum 0.0
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  set liberty [$inst liberty_cell]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set group [cell_group $name $master $liberty]
  set leakage 0.0
  if {$liberty eq "NULL"} {
    dict incr missing "$group $cell"
  } else {
    set leakage [lindex [sta::instance_power $inst $scene] 2]
    if {$leakage <= 0.0} { dict incr zero "$group $cell" }
  }
  set flavor "-"
  regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavor
  if {$table_path ne ""} { puts $table [join [list $name $cell $flavor $group $leakage] \t] }
  if {$group eq "macro"} {
    set macro_sum [expr {$macro_sum + $leakage}]
    continue
  }
  dict update sums "$group $flavor" entry {
    if {![info exists entry]} { set entry {0 0.0} }
    set entry [list [expr {[lindex $entry 0] + 1}] [expr {[lindex $entry 1] + $leakage * 1e6}]]
  }
}
if {$table_path ne ""} {
  close $table
  puts "leakage_breakdown: instances written to $table_path"
}

# Print the table in uW, flavors across and groups down
# Fill, taps and decaps come after the total, which leaves them out as the Vt mix does.
proc add_entry {sum entry} {
  list [expr {[lindex $sum 0] + [lindex $entry 0]}] [expr {[lindex $sum 1] + [lindex $entry 1]}]
}
proc print_row {label entries} {
  set line [format "leakage_breakdown: %-10s" $label]
  foreach entry $entries { append line [format " %7d %10.3f" {*}$entry] }
  puts $line
}
puts [format "leakage_breakdown: %-10s %18s %18s %18s %18s" group R L SL all]
set totals [lrepeat 4 {0 0.0}]
foreach group {registers clock_tree hold buffers logic spares fill} {
  set row {}
  set all {0 0.0}
  foreach flavor {R L SL} {
    set entry {0 0.0}
    if {[dict exists $sums "$group $flavor"]} { set entry [dict get $sums "$group $flavor"] }
    lappend row $entry
    set all [add_entry $all $entry]
  }
  lappend row $all
  if {$group eq "fill"} { print_row total $totals }
  print_row $group $row
  if {$group ne "fill"} { set totals [lmap sum $totals entry $row { add_entry $sum $entry }] }
}
set cells_total [lindex $totals end 1]
puts [format "leakage_breakdown: standard cells %.4f mW, macros %.4f mW, power report %.4f mW" \
  [expr {$cells_total * 1e-3}] [expr {$macro_sum * 1e3}] [expr {$step_total * 1e-3}]]

# List the masters without a Liberty cell or without leakage
# Fill, tap and decap cells have no Liberty cell in the kit, so they are only counted.
set failed 0
set fill_missing 0
foreach {label list} [list "no Liberty cell" $missing "zero leakage" $zero] {
  dict for {key count} $list {
    lassign $key group cell
    if {$group eq "fill" && $label eq "no Liberty cell"} {
      incr fill_missing $count
      continue
    }
    puts "leakage_breakdown: $label, $count $cell ($group)"
    if {$group ne "fill"} { set failed 1 }
  }
}
puts "leakage_breakdown: no Liberty cell, $fill_missing fill, tap and decap cells"

# Hold the breakdown to the step's figure and every cell to a flavor and a Liberty cell
set unknown 0
dict for {key entry} $sums {
  if {[lindex $key 1] eq "-" && [lindex $key 0] ne "fill"} { incr unknown [lindex $entry 0] }
}
if {$unknown} {
  puts "leakage_breakdown: FAIL, $unknown cells of no known flavor"
  set failed 1
}
if {$cells_total <= 0.0} {
  puts "leakage_breakdown: FAIL, no standard-cell leakage found"
  set failed 1
} elseif {abs($cells_total - $step_total) > 1e-3 * $step_total} {
  puts [format "leakage_breakdown: FAIL, groups sum to %.4f uW against the power report's %.4f uW" \
    $cells_total $step_total]
  set failed 1
}
if {$failed} {
  puts "leakage_breakdown: FAIL"
  exit 1
}
puts [format "leakage_breakdown: PASS, %.4f mW in %d standard cells" [expr {$cells_total * 1e-3}] [lindex $totals end 0]]
exit 0
