# Clock tree

source [file join [file dirname [info script]] common.tcl]

# Read the placed design at both corners
read_liberties {slow SS fast FF}
read_db $::env(STAGE_INPUT)
read_constraints $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $repair_dont_use
set block [ord::get_db_block]

# Free scan_en in the flow so that hold repair also covers the shift paths,
# which sign-off times in its own mode with the enable held high.
if {[llength [get_ports -quiet scan_en]]} { unset_case_analysis [get_ports scan_en] }

# Check the root at the middle of the south edge
set die [$block getDieArea]
set root [[$block findBTerm clk] getBBox]
set units [$block getDefUnits]
set root_x [expr {([$root xMin] + [$root xMax]) / 2.0}]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set die_width [expr {[$die xMax] - [$die xMin]}]
puts [format "cts: clk pin at (%.3f, %.3f) um, %.1f um from the middle of the south edge" \
  [expr {$root_x / $units}] [expr {[$root yMin] / double($units)}] [expr {abs($root_x - $die_middle) / $units}]]
if {[$root yMin] > [$die yMin] || abs($root_x - $die_middle) > 0.05 * $die_width} {
  error "cts: the clk pin must sit on the south edge within 5% of the die width of its middle"
}

# Price clock wires as M5, where the trunks will be routed
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the tree
# The tree builder otherwise drives them from a macro tree of their own,
# which clocks them ahead of the registers that talk to them.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock] || [get_property $pin direction] ne "input"} continue
    set net [get_nets -of_objects $pin]
    lappend macro_clock_pins [list [get_full_name $pin] [get_full_name $net]]
    disconnect_pin [get_full_name $net] $pin
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"

# Build the tree
# A strong buffer drives every level. The leaf clusters are small so that
# the leaves stay short and alike.
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list BUFx12f_ASAP7_75t_L \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 20 \
  -apply_ndr none

# Find the tree's buffers and leaf nets below a clock net
proc tree_below {net} {
  set buffers {}
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set is_leaf 0
    foreach pin [get_pins -quiet -of_objects [get_nets $current] -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin is_register_clock]} {
        if {![[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} { set is_leaf 1 }
      } elseif {[get_property [lindex [get_lib_cells -of_objects $cell] 0] is_buffer]} {
        lappend buffers [get_full_name $cell]
        lappend pending [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]]
      }
    }
    if {$is_leaf} { lappend leaves $current }
  }
  return [list $buffers $leaves]
}

# Hang each macro clock pin on the register tree
# The pin gets a buffer of its own beside it, fed from the net that drives the
# parent of the nearest leaf buffer. That one buffer stands in for two levels
# of the tree, which makes up for the longer wire and the macro's 25 fF clock
# pin, so the macro arrives with the registers around it.
set index 0
foreach entry $macro_clock_pins {
  lassign $entry pin_name net_name
  lassign [tree_below $net_name] buffers leaves
  set pin [get_pins $pin_name]
  set box [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 1e30
  foreach buffer $buffers {
    set output_net [get_nets -of_objects [get_pins -of_objects [get_cells $buffer] -filter "direction==output"]]
    if {[get_full_name $output_net] ni $leaves} continue
    set location [[$block findInst $buffer] getLocation]
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $buffer
    }
  }
  if {$nearest eq ""} {
    connect_pin $net_name $pin
    puts "cts: $pin_name has no leaf buffer below $net_name and goes back on that net"
    continue
  }
  set feed [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells $nearest] -filter "direction==input"]]]
  set feed_driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets $feed] -filter "direction==output"]]
  if {[llength $feed_driver] == 1 && [get_full_name $feed_driver] in $buffers} {
    set feed [get_full_name [get_nets -of_objects [get_pins -of_objects $feed_driver -filter "direction==input"]]]
  }
  connect_pin $feed $pin
  insert_buffer \
    -buffer_cell [get_property [get_cells $nearest] ref_name] \
    -load_pins [list $pin] \
    -location [list [expr {double($pin_x) / $units}] [expr {double($pin_y) / $units}]] \
    -buffer_name clock_macro_buffer_$index \
    -net_name clock_macro_net_$index
  puts "cts: $pin_name hung near $nearest, fed from $feed"
  incr index
}

# Space the trunk nets
# Double spacing halves the trunk's coupling, so switching signals beside it
# cannot move the edge at the port registers. Leaf nets keep the default rule
# to save tracks beside the macro pin faces. The width stays at the minimum,
# because the kit's cut and width tables have no wider clock wire.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set clock_source_net [get_full_name [get_nets -of_objects [get_ports clk]]]
lassign [tree_below $clock_source_net] buffers leaves
set trunk_nets [list $clock_source_net]
foreach buffer $buffers {
  set net [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells $buffer] -filter "direction==output"]]]
  if {$net ni $leaves} { lappend trunk_nets $net }
}
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net $net }
puts "cts: [llength $buffers] tree buffers, [llength $trunk_nets] trunk nets on the spaced rule"

# Time the built tree
# The port budgets now count from the mean arrival of the registers. The
# first reading's port delays are removed ahead of the second: a delay with a
# reference pin is kept beside them, not in their place.
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs -no_clocks]
  unset_output_delay -clock $clock [all_outputs]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
if {[llength [get_ports -quiet scan_en]]} { unset_case_analysis [get_ports scan_en] }

puts "cts: before repair"
report_checks -path_delay min -group_path_count 40 -format end > $::env(REPORT_DIR)/cts_hold_before.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $::env(REPORT_DIR)/cts_hold_before.txt
foreach corner {slow fast} {
  report_clock_skew -corner $corner -digits 1
  puts [format "cts: %s worst setup slack %.1f ps, hold slack %.1f ps" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Repair setup, then hold with a margin
# The margin covers the difference between these estimates and extraction at
# the fast corner.
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

puts "cts: after repair"
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_skew -corner $corner -digits 1
  report_clock_latency -corner $corner -digits 1
  puts [format "cts: %s worst setup slack %.1f ps, hold slack %.1f ps" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

report_checks -path_delay max -group_path_count 40 -format end > $::env(REPORT_DIR)/cts_setup_ends.txt
report_checks -path_delay min -group_path_count 40 -format end > $::env(REPORT_DIR)/cts_hold_ends.txt

write_db $::env(STAGE_OUTPUT)
