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
# which clocks them ahead of the registers that talk to them. Where a clock
# gate drives the pin, the gate's clock input comes off the tree instead.
set macro_clock_pins {}
set macro_clock_gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock] || [get_property $pin direction] ne "input"} continue
    set net [get_nets -of_objects $pin]
    set gate ""
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] == 1 && [string match $macro_clock_gate_cells [get_property [get_cells -of_objects $driver] ref_name]]} {
      set gate [get_full_name [get_cells -of_objects $driver]]
      set gate_clock [get_pins $gate/CLK]
      set net [get_nets -of_objects $gate_clock]
      disconnect_pin [get_full_name $net] $gate_clock
      incr macro_clock_gates
    } else {
      disconnect_pin [get_full_name $net] $pin
    }
    lappend macro_clock_pins [list [get_full_name $pin] [get_full_name $net] $gate]
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree, $macro_clock_gates of them behind a clock gate"

# Build the tree
hold_spare_flops 0
# A strong buffer drives every level. The leaf clusters are small so that
# the leaves stay short and alike.
set leaf_diameter 20
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list BUFx12f_ASAP7_75t_L \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter $leaf_diameter \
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
# pin, so the macro arrives with the registers around it. A clock gate goes
# beside the pin ahead of that buffer, fed from one level higher to pay for
# its own delay.
set index 0
foreach entry $macro_clock_pins {
  lassign $entry pin_name net_name gate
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
  set sink [expr {$gate eq "" ? $pin : [get_pins $gate/CLK]}]
  if {$nearest eq ""} {
    connect_pin $net_name $sink
    puts "cts: [get_full_name $sink] has no leaf buffer below $net_name and goes back on that net"
    continue
  }
  set feed [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells $nearest] -filter "direction==input"]]]
  set levels [expr {$gate eq "" ? $macro_clock_levels : $macro_clock_levels + 1}]
  for {set level 2} {$level <= $levels} {incr level} {
    set feed_driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets $feed] -filter "direction==output"]]
    if {[llength $feed_driver] != 1 || [get_full_name $feed_driver] ni $buffers} break
    set feed [get_full_name [get_nets -of_objects [get_pins -of_objects $feed_driver -filter "direction==input"]]]
  }
  connect_pin $feed $sink
  if {$gate ne ""} {
    [$block findInst $gate] setLocation $pin_x $pin_y
  }
  insert_buffer \
    -buffer_cell [get_property [get_cells $nearest] ref_name] \
    -load_pins [list $pin] \
    -location [list [expr {double($pin_x) / $units}] [expr {double($pin_y) / $units}]] \
    -buffer_name clock_macro_buffer_$index \
    -net_name clock_macro_net_$index
  puts "cts: $pin_name hung near $nearest, fed from $feed[expr {$gate eq "" ? "" : " through $gate"}]"
  incr index
}

# Resize the leaf buffers where the settings name a cell
# The macros' own buffers keep the tree's cell.
if {$clock_leaf_buffer ne ""} {
  set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
  if {$leaf_master eq "NULL"} { error "cts: no cell $clock_leaf_buffer" }
  set resized 0
  set pending [list [get_full_name [get_nets -of_objects [get_ports clk]]]]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach pin [get_pins -quiet -of_objects [get_nets $current] -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      set output [get_pins -quiet -of_objects $cell -filter "direction==output"]
      if {[llength $output] != 1} continue
      set output_net [get_nets -quiet -of_objects $output]
      if {$output_net eq ""} continue
      if {[get_property [lindex [get_lib_cells -of_objects $cell] 0] is_buffer]} {
        lappend pending [get_full_name $output_net]
        set flops 0
        foreach load [get_pins -quiet -of_objects $output_net -filter "direction==input"] {
          if {![get_property $load is_register_clock]} continue
          set load_cell [get_cells -of_objects $load]
          if {[[[$block findInst [get_full_name $load_cell]] getMaster] isBlock]} continue
          if {[string match $macro_clock_gate_cells [get_property $load_cell ref_name]]} continue
          incr flops
        }
        if {$flops} {
          [$block findInst [get_full_name $cell]] swapMaster $leaf_master
          incr resized
        }
      } elseif {[string match $macro_clock_gate_cells [get_property $cell ref_name]] && [get_property $pin is_clock]} {
        lappend pending [get_full_name $output_net]
      }
    }
  }
  puts "cts: $resized leaf buffers of clk, behind clock gates too, now $clock_leaf_buffer"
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

# Restitch the scan chains leaf by leaf
# The chains were stitched by location before the tree existed, so four links
# in ten joined flops on different leaf nets, and the skew between leaves made
# most of the hold buffers on shift paths. Each clock's flops are now grouped
# by the net at their clock pin, the groups are taken in a snake over their
# centres, and each group's flops nearest first. The walk is then cut into
# the clock's chains, so that only the links between groups cross leaves.
proc leaf_walk {flops band} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set keyed {}
  dict for {leaf members} $groups {
    set x 0
    set y 0
    foreach flop $members {
      lassign [$flop getLocation] flop_x flop_y
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
    }
    set row [expr {int($y / [llength $members] / $band)}]
    set x [expr {$x / [llength $members]}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $members]
  }
  set order {}
  set position {0 0}
  foreach group [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    set members [lindex $group 2]

    # Take the group's flops nearest first from the last one
    while {[llength $members]} {
      set best 0
      set best_distance 1e30
      for {set index 0} {$index < [llength $members]} {incr index} {
        lassign [[lindex $members $index] getLocation] x y
        set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      set flop [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend order $flop
      set position [$flop getLocation]
    }
  }
  return $order
}

proc scan_head_net {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} { return $net }
      if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  error "cts: scan_in\[$chain\] reaches no scan input"
}

proc scan_tail_buffer {block chain} {
  foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "cts: scan_out\[$chain\] has no port buffer"
}

proc links_apart {order} {
  set apart 0
  foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
    if {[[[$previous findITerm CLK] getNet] getName] ne [[[$next findITerm CLK] getNet] getName]} { incr apart }
  }
  return $apart
}

# Find every chain's scan input net and output buffer ahead of any change
set head_nets {}
set tail_buffers {}
for {set chain 0} {$chain < [llength $scan_clocks]} {incr chain} {
  lappend head_nets [scan_head_net $block $chain]
  lappend tail_buffers [scan_tail_buffer $block $chain]
}

set chain_file [file join [file dirname $::env(STAGE_OUTPUT)] scan_chains.txt]
set report [open $chain_file w]
puts $report "chain\tclock\tlength\toutput\tfirst\tlast"
set band [expr {round($leaf_diameter * $units)}]
set walked 0
foreach clock [lsort -unique $scan_clocks] {
  set indexes {}
  for {set chain 0} {$chain < [llength $scan_clocks]} {incr chain} {
    if {[lindex $scan_clocks $chain] eq $clock} { lappend indexes $chain }
  }

  # Walk the clock's flops leaf by leaf
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[clock_port [[$inst findITerm CLK] getNet]] eq $clock} { lappend flops $inst }
  }
  set order [leaf_walk $flops $band]
  incr walked [llength $order]

  # Cut the walk into chains of equal length
  set count [llength $order]
  set parts [llength $indexes]
  set first 0
  set part 0
  foreach chain $indexes {
    set end [expr {($count * ($part + 1)) / $parts}]
    set members [lrange $order $first [expr {$end - 1}]]
    set first $end
    incr part

    # Keep a synchronizer's first stage off the end of the chain
    set last [expr {[llength $members] - 1}]
    set other $last
    while {$other > 0 && [string match $synchronizer_first_stage [[lindex $members $other] getName]]} { incr other -1 }
    if {$other != $last} {
      set members [lreplace [lreplace $members $last $last [lindex $members $other]] $other $other [lindex $members $last]]
    }
    if {[string match $synchronizer_first_stage [[lindex $members end] getName]]} { error "cts: chain $chain ends on a synchronizer" }

    # Link each scan input to the scan output before it
    set net [lindex $head_nets $chain]
    set tail [lindex $tail_buffers $chain]
    foreach flop $members {
      set si [$flop findITerm SI]
      if {[$si getNet] ne $net} {
        $si disconnect
        $si connect $net
      }
      set net [[$flop findITerm QN] getNet]
    }
    [$tail findITerm A] disconnect
    [$tail findITerm A] connect $net

    set length [llength $members]
    puts $report "$chain\t$clock\t$length\t[expr {$length % 2 ? "inverted" : "true"}]\t[[lindex $members 0] getName]\t[[lindex $members end] getName]"
    puts "cts: chain $chain on $clock, $length flops, [links_apart $members] links between leaf nets"
  }
}
close $report

# Remove the buffers that fed only old links
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] in {FIRM LOCKED}} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]]} continue
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set again 1
  }
}

# Every scan flop must still be on a chain
set flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr flops
}
if {$flops != $walked} { error "cts: the chains hold $walked of $flops scan flops" }
puts "cts: $walked scan flops restitched leaf by leaf, $removed unused buffers removed, chains in $chain_file"

hold_spare_flops 1

# Buffer the new links that reach far
# A link between groups can cross a block, and its wire on the flop's output
# would otherwise slow that flop's functional paths.
estimate_parasitics -placement
repair_design
detailed_placement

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
repair_timing -setup -setup_margin $setup_repair_margin
hold_spare_flops 0
repair_timing -hold -hold_margin 10
hold_spare_flops 1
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
