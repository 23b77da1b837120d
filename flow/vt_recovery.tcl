# Vt recovery on the routed design

source [file join [file dirname [info script]] common.tcl]

set start [clock seconds]

# Read the routed design at both corners, and at typical for leakage
# Parasitics given from outside are read ahead of the constraints too, as sign-off reads its own.
set given_parasitics {}
if {[info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)]} {
  set given_parasitics [list slow $::env(ECO_SPEF_SLOW) fast $::env(ECO_SPEF_FAST) typical $::env(ECO_SPEF_SLOW)]
}
read_clocked_stage {slow SS fast FF typical TT} $given_parasitics
set_routing_layers -signal $signal_layers -clock M5-M7
set_route_adjustments
set db [ord::get_db]
set block [ord::get_db_block]
set output [file rootname $::env(STAGE_OUTPUT)]

# Read sign-off's parasitics where given, else extract the wires
# Extraction refuses a layout with shorts, so the global routes stand in. The kit has one set of
# extraction rules, so the slow corner's parasitics serve at typical too.
proc load_parasitics {} {
  if {[info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)]} {
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
    read_spef -corner typical $::env(ECO_SPEF_SLOW)
    return "sign-off's parasitics"
  }
  if {[catch {extract_parasitics -ext_model_file $::platform/rcx_patterns.rules} message]} {
    puts "vt: no extraction ($message), timing on the global routes"
    estimate_parasitics -global_routing
    return "estimated parasitics"
  }
  write_spef $::output.spef
  read_spef $::output.spef
  return "extracted parasitics"
}

proc slack_figures {} {
  set figures {}
  foreach corner {slow fast} {
    dict set figures $corner [list [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  return $figures
}

proc report_slack {step} {
  dict for {corner figures} [slack_figures] {
    puts [format "vt: %s %s worst setup slack %.1f ps, tns %.1f ps, hold slack %.1f ps, tns %.1f ps" $step $corner {*}$figures]
  }
  puts "vt: $step [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# Count the standard cells by flavor, without fill, decap, taps and macros
proc report_mix {step} {
  set counts [dict create SLVT 0 LVT 0 RVT 0]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> tag]} { error "[$inst getName] has no known flavor" }
    dict incr counts [dict get {R RVT L LVT SL SLVT} $tag]
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set shares {}
  dict for {flavor count} $counts {
    lappend shares [format "%s %d (%.1f%%)" $flavor $count [expr {100.0 * $count / $total}]]
  }
  puts "vt: $step mix of $total cells: [join $shares {, }]"
}

# Sum the leakage at typical of every group but the macros and pads
proc report_leakage {step} {
  sta::with_output_to_variable text { report_power -corner typical -digits 6 }
  foreach group {Macro Pad Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)\\s" $text -> leakage] || ![string is double -strict $leakage]} {
      error "no $group leakage in the power report"
    }
    set found($group) $leakage
  }
  set cells [expr {($found(Total) - $found(Macro) - $found(Pad)) * 1e3}]
  puts [format "vt: %s standard-cell leakage %.4f mW at TT" $step $cells]
  return $cells
}

set parasitics [load_parasitics]
puts "vt: timing on $parasitics"
report_slack "routed"
report_mix "routed"
set leakage_before [report_leakage "routed"]

# Keep the layout as it stands, to compare with the result
set unswapped_def ${output}_unswapped.def
write_def $unswapped_def

# Lift the cells of every path under the rescue slack, where the settings give one: RVT to LVT, then LVT to SLVT
# where still under it. The floors below are then set on the lifted design.
set rescued 0
if {$vt_rescue_slack > 0} {
  foreach {from to} {R L L SL} {
    incr rescued [swap_faster $vt_rescue_slack $from $to]
  }
  puts "vt: $rescued cells on paths under $vt_rescue_slack ps lifted to a faster flavor"
  report_slack "lifted"
}

# Set the floors that no batch may break
# Slow setup is held per endpoint, at its routed slack or 2% of the period. The stage's timing reads above
# sign-off at single endpoints after recovery, up to 6.0 ps in variant a on the NCO lane offsets and 10.7 ps in
# variant b with its spare cells, so each variant adds its own guard to that figure; a variant whose stage
# times as sign-off does sets its own. On estimated wires near-critical slack read up to 27 ps high, in the
# envelope's squarers, so 35 ps is held there.
set period [get_property [get_clocks clk] period]
set specified_floor [expr {0.02 * $period}]
set extraction_guard [expr {[info exists vt_guard] ? $vt_guard : ($variant eq "b" ? 12.0 : 8.0)}]
set endpoint_floor [expr {$parasitics eq "estimated parasitics" ? 35.0 : $specified_floor + $extraction_guard}]
puts [format "vt: slow setup held per endpoint at its routed slack or %.1f ps, whichever is smaller:\
  %.1f ps, 2%% of the period, and %.1f ps for the stage's parasitics against sign-off's" $endpoint_floor $specified_floor \
  [expr {$endpoint_floor - $specified_floor}]]

# Slow-corner setup slack of each endpoint under the floor, as a dictionary by pin name
proc endpoints_under_floor {} {
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $::endpoint_floor \
    -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    set pin [get_full_name [$path_end pin]]
    if {![dict exists $found $pin] || $slack < [dict get $found $pin]} { dict set found $pin $slack }
  }
  return $found
}
set routed_endpoints [endpoints_under_floor]
puts "vt: [dict size $routed_endpoints] endpoints start under the floor, held at their routed slack"

set setup_margin 5.0
set hold_margin 2.0
set floors {}
dict for {corner figures} [slack_figures] {
  lassign $figures setup setup_total hold hold_total
  set setup [expr {$corner eq "slow" ? $setup : min($setup_margin, $setup)}]
  dict set floors $corner [list $setup $setup_total [expr {min($hold_margin, $hold)}] $hold_total]
  puts [format "vt: %s kept at setup slack %.1f ps and hold slack %.1f ps or more" $corner \
    [lindex [dict get $floors $corner] 0] [lindex [dict get $floors $corner] 2]]
}
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
set hold_floor [tcl::mathfunc::max {*}[lmap {corner floor} $floors {lindex $floor 2}]]

# The endpoints that a swap has taken under their floor, as a list of pin, floor and slack
proc endpoints_broken {} {
  set broken {}
  dict for {pin slack} [endpoints_under_floor] {
    set floor [expr {[dict exists $::routed_endpoints $pin] ? [dict get $::routed_endpoints $pin] : $::endpoint_floor}]
    if {$slack < $floor - 1e-3} { lappend broken [list $pin $floor $slack] }
  }
  return $broken
}

# Check the floors, and that no slew or capacitance limit is broken anew
# An RVT cell drives less current than its twin, so a long net's slew can pass its limit. The slow
# corner's worst setup slack is left to the endpoint check.
proc timing_holds {} {
  dict for {corner figures} [slack_figures] {
    foreach value $figures floor [dict get $::floors $corner] index {0 1 2 3} {
      if {$corner eq "slow" && $index == 0} continue
      if {$value < $floor - 1e-3} { return 0 }
    }
  }
  if {[llength [endpoints_broken]]} { return 0 }
  return [expr {[sta::max_slew_violation_count] <= $::slew_violations
    && [sta::max_capacitance_violation_count] <= $::capacitance_violations}]
}

# List the LVT and SLVT cells with an RVT twin of the same footprint and pins
# Cells that drive a clock net are left out, because the tree's latency sets the port budgets and the
# clock slew that sign-off holds, which the slack check here does not cover.
set candidates {}
set left_out [dict create clock 0 dont_touch 0 no_twin 0]
set twins {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock]} continue
  if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} [$master getName] -> base]} continue
  if {![dict exists $twins [$master getName]]} {
    set twin [$db findMaster ${base}_ASAP7_75t_R]
    if {$twin ne "NULL" && ([$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight] \
      || [lsort [lmap term [$twin getMTerms] {$term getName}]] ne [lsort [lmap term [$master getMTerms] {$term getName}]])} {
      set twin NULL
    }
    dict set twins [$master getName] $twin
  }
  set twin [dict get $twins [$master getName]]
  if {$twin eq "NULL"} {
    dict incr left_out no_twin
    continue
  }
  if {[$inst isDoNotTouch]} {
    dict incr left_out dont_touch
    continue
  }
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set drives_clock 1 }
  }
  if {$drives_clock} {
    dict incr left_out clock
    continue
  }
  lappend candidates [list [lindex [cell_slack $cell] 0] $cell $inst $master $twin]
}
puts "vt: [llength $candidates] LVT and SLVT cells to try; left out:\
  [dict get $left_out clock] that drive a clock net, [dict get $left_out dont_touch] dont_touch,\
  [dict get $left_out no_twin] without an RVT twin"

# Take the candidates from the most setup slack down, the registers ahead of the rest where the settings ask
# A register's clock pin switches every cycle, so its flavor weighs most in the power.
set queue [lmap entry [lsort -real -decreasing -index 0 $candidates] {lrange $entry 1 end}]
if {$vt_registers_first} {
  set registers {}
  set others {}
  foreach entry $queue {
    if {[regexp $register_masters [[lindex $entry 2] getName]]} { lappend registers $entry } else { lappend others $entry }
  }
  set queue [concat $registers $others]
  puts "vt: [llength $registers] registers tried ahead of [llength $others] other cells"
}

# Swap in batches, and undo a batch that breaks a floor
# An undone batch is tried again in parts: first the cells that no failing path passes, then those
# that one does, one by one where they are few. A single cell that fails is given up.
proc swap_in_batches {queue} {
  global start endpoint_floor hold_floor
  set batch_size 512
  set batch_limit 4096
  set batch_count 0
  set swapped 0
  set given_up 0
  set pending {}
  while {[llength $pending] || [llength $queue]} {
    if {[llength $pending]} {
      set pending [lassign $pending batch]
    } else {
      set batch [lrange $queue 0 [expr {$batch_size - 1}]]
      set queue [lrange $queue $batch_size end]
    }
    incr batch_count

    foreach entry $batch {
      lassign $entry cell inst master twin
      $inst swapMaster $twin
    }
    set figures [slack_figures]
    set slow_setup [lindex [dict get $figures slow] 0]
    set fast_hold [lindex [dict get $figures fast] 2]
    if {[timing_holds]} {
      incr swapped [llength $batch]
      puts [format "  batch %d: %d cells swapped, %d in all, slow setup %.1f ps, fast hold %.1f ps, %d s" \
        $batch_count [llength $batch] $swapped $slow_setup $fast_hold [expr {[clock seconds] - $start}]]
      set batch_size [expr {min($batch_limit, 2 * $batch_size)}]
      continue
    }

    # Split the undone batch by the slack that its cells see with the swap in place
    set failing {}
    set passing {}
    foreach entry $batch {
      lassign [cell_slack [lindex $entry 0]] setup hold
      if {$setup < $endpoint_floor || $hold < $hold_floor} {
        lappend failing $entry
      } else {
        lappend passing $entry
      }
    }
    foreach entry $batch {
      lassign $entry cell inst master twin
      $inst swapMaster $master
    }
    puts [format "  batch %d: %d cells undone, slow setup %.1f ps, fast hold %.1f ps, %d on failing paths" \
      $batch_count [llength $batch] $slow_setup $fast_hold [llength $failing]]
    if {[llength $batch] == 1} {
      incr given_up
      continue
    }
    if {![llength $failing] || ![llength $passing]} {
      set half [expr {[llength $batch] / 2}]
      set passing [lrange $batch 0 [expr {$half - 1}]]
      set failing [lrange $batch $half end]
    }
    if {[llength $failing] <= 8} {
      set pending [concat [list $passing] [lmap entry $failing {list $entry}] $pending]
    } else {
      set pending [concat [list $passing $failing] $pending]
    }
    set batch_size [expr {max(64, $batch_size / 4)}]
  }
  return [list $swapped $given_up $batch_count]
}
lassign [swap_in_batches $queue] swapped given_up batch_count
puts "vt: $swapped cells swapped to RVT in $batch_count batches, $given_up given up"

# Try the SLVT cells that stay once more with the LVT twin, where the settings ask
if {$vt_second_flavor ne ""} {
  set second {}
  foreach entry $candidates {
    lassign $entry slack cell inst master twin
    if {[$inst getMaster] ne $master || ![regexp {^(.+)_ASAP7_75t_SL$} [$master getName] -> base]} continue
    set lower [$db findMaster ${base}_ASAP7_75t_$vt_second_flavor]
    if {$lower eq "NULL" || [$lower getWidth] != [$master getWidth] || [$lower getHeight] != [$master getHeight]} continue
    lappend second [list [lindex [cell_slack $cell] 0] $cell $inst $master $lower]
  }
  set queue [lmap entry [lsort -real -decreasing -index 0 $second] {lrange $entry 1 end}]
  lassign [swap_in_batches $queue] second_swapped second_given_up second_batches
  puts "vt: $second_swapped SLVT cells swapped to $vt_second_flavor in $second_batches batches, $second_given_up given up"
  incr swapped $second_swapped
}

# Time the result afresh, and stop if a floor is broken
load_parasitics
report_slack "recovered"
puts [format "vt: %d endpoints under %.1f ps at slow setup, %d before; %d under their floor" \
  [dict size [endpoints_under_floor]] $endpoint_floor [dict size $routed_endpoints] [llength [endpoints_broken]]]
if {![timing_holds]} {
  file delete $unswapped_def
  error "the recovered design breaks a slack floor or an electrical limit"
}
report_mix "recovered"
set leakage_after [report_leakage "recovered"]
puts [format "vt: leakage at TT from %.4f to %.4f mW, %.1f%% less" $leakage_before $leakage_after \
  [expr {100.0 * ($leakage_before - $leakage_after) / $leakage_before}]]

# Compare the layout with the one read: only the cells' flavors may differ
# The DEF is written first, and the database only once the comparison passes. A lifted cell that recovery
# returned to its flavor counts twice in the swaps and not at all in the comparison.
write_def $output.def
if {[catch {compare_flavors $unswapped_def $output.def vt} renamed]
  || ($rescued == 0 ? $renamed != $swapped : $renamed > $swapped + $rescued)} {
  file delete $unswapped_def $output.def
  error "the layout changed beyond the swaps: $renamed, for $swapped swaps and $rescued lifted cells"
}
file delete $unswapped_def
puts "vt: layout unchanged but for $renamed cells' flavors: same cells, placement, pins and wiring"

write_db $output.odb
write_verilog $output.v
puts "vt: wrote $output.odb, .def and .v in [expr {[clock seconds] - $start}] s"
