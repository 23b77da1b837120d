# Shared steps of the flow scripts

source [file join [file dirname [info script]] settings.tcl]

set build $::env(FLOW_BUILD)
set top $::env(FLOW_TOP)

# Read the kit's views: every Vt flavor and the macros, SS corner for timing
proc read_kit {} {
  read_lefs
  read_liberties
}

proc read_lefs {} {
  global platform tech_lef vt_flavors macro_masters
  read_lef $tech_lef
  foreach {tag vt} $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
}

# Read a layout from its database, or from its DEF over the kit's abstracts where the timer cannot read the
# database
proc read_layout {path} {
  if {[file extension $path] eq ".def"} {
    read_lefs
    read_def $path
  } else {
    read_db $path
  }
}

# Read the cell and macro Liberty files, at SS alone or at the named corners (pairs of corner and kit code)
proc read_liberties {{corners {}}} {
  global platform vt_flavors macro_masters
  set plan {{} SS}
  if {[llength $corners]} {
    define_corners {*}[dict keys $corners]
    set plan $corners
  }
  foreach {corner code} $plan {
    set flag [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach {tag vt} $vt_flavors {
      foreach file [list INVBUF_${vt}_${code}_nldm_220122.lib.gz SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
        AO_${vt}_${code}_nldm_211120.lib.gz OA_${vt}_${code}_nldm_211120.lib.gz SEQ_${vt}_${code}_nldm_220123.lib] {
        read_liberty {*}$flag $platform/lib/NLDM/asap7sc7p5t_$file
      }
    }
    foreach macro $macro_masters {
      read_liberty {*}$flag $platform/lib/NLDM/$macro.lib
    }
  }
}

# Read a stage's database with its clock tree built, at both corners, ready for repair
# Parasitics given by corner are read ahead of the constraints, whose port delays count from the clock
# arrivals that they time.
proc read_clocked_stage {{corners {slow SS fast FF}} {parasitics {}}} {
  global platform repair_dont_use
  read_liberties $corners
  read_layout $::env(STAGE_INPUT)
  foreach {corner spef} $parasitics { read_spef -corner $corner $spef }
  set ::clock_tree_built 1
  read_constraints $::env(FLOW_SDC)
  if {[llength [get_ports -quiet scan_en]]} { unset_case_analysis [get_ports scan_en] }
  source $platform/setRC.tcl
  set_propagated_clock [all_clocks]
  set_dont_use $repair_dont_use
  if {[info exists ::env(ROUTE_THREADS)]} { set_thread_count $::env(ROUTE_THREADS) }
}

proc set_route_adjustments {} {
  global delay_bank_macro macro_halo layer_adjustments
  # Hold back a share of each layer's tracks for the detailed router, by the settings
  foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }

  # Give back the held tracks in front of each delay bank's pin face
  # Every bank brings about 200 pins out on M4 at its west edge, inside the
  # halo where no cell needs the detailed router's room, and the edge there
  # overflowed by one track at full adjustment.
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match [lindex $delay_bank_macro 0] [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x2 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {$x2 - $macro_halo - 1.08}]
    set region [list $x1 [expr {[$box yMin] / double($dbu)}] $x2 [expr {[$box yMax] / double($dbu)}]]
    foreach layer {M2 M3 M4} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 0.10
    }
  }
}

# Read the constraints; any query in them that finds nothing stops the flow
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_plain_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} { error "QUERY $args matches nothing" }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_plain_$query ::$query
  }
  if {$failed} { error "$sdc: $message" }
  puts "flow: read $sdc"
}

# Stop on any endpoint that no constraint reaches
proc check_constrained {} {
  sta::with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
  if {[regexp {There (is|are) (\d+) unconstrained endpoint} $report -> verb count]} {
    puts $report
    error "$count unconstrained endpoints"
  }
  puts "flow: every endpoint is constrained"
}

# Stop on a macro that is unplaced, outside the core, off the grid, or overlapping another macro's halo
proc check_macros {} {
  global macro_halo
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDefUnits]
  set halo [expr {round($macro_halo * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro $name is not fixed ([$inst getPlacementStatus])" }
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach {other ox1 oy1 ox2 oy2} $boxes {
      if {$x1 < $ox2 + $halo && $ox1 < $x2 + $halo && $y1 < $oy2 + $halo && $oy1 < $y2 + $halo} {
        error "macro $name overlaps $other or its halo"
      }
    }
    lappend boxes $name $x1 $y1 $x2 $y2
  }
  puts "flow: [expr {[llength $boxes] / 5}] macros placed and apart"
}

# Stop on a supply pin left unconnected or a supply net that does not reach its pins
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set sig [[$iterm getMTerm] getSigType]
      if {$sig ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $sig} {
        if {$open < 10} { puts "flow: [$inst getName]/[[$iterm getMTerm] getName] has no $sig net" }
        incr open
      }
    }
  }
  if {$open} { error "$open supply pins unconnected" }
  puts "flow: every supply pin is connected"
}

proc load_stage {name} {
  file mkdir $::build/reports
  global build
  read_liberties
  read_db $build/$name.odb
  puts "flow: read $build/$name.odb"
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
  puts "flow: wrote $build/$name.odb and .def"
}

# Extract the wires of a routed stage and time them, or time the global routes where extraction fails
# Extraction refuses a layout with shorts, so the global routes stand in.
proc extract_wires {stage output} {
  if {[catch {extract_parasitics -ext_model_file $::platform/rcx_patterns.rules} message]} {
    puts "$stage: no extraction ($message), timing on the global routes"
    estimate_parasitics -global_routing
    return
  }
  write_spef $output.spef
  read_spef $output.spef
}

proc report_stage_slack {stage step} {
  foreach corner {slow fast} {
    puts [format "%s: %s %s worst setup slack %.1f ps, tns %.1f ps, hold slack %.1f ps, tns %.1f ps" \
      $stage $step $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

proc write_outputs {output} {
  write_db $output.odb
  write_def $output.def
  write_verilog $output.v
  write_verilog -include_pwr_gnd ${output}_power.v
}

# Worst setup and hold slack over the pins of one cell and every corner
# A pin that no constrained path reaches counts as infinite slack.
proc cell_slack {cell} {
  set setup inf
  set hold inf
  foreach pin [get_pins -of_objects $cell] {
    set late [get_property $pin slack_max]
    set early [get_property $pin slack_min]
    if {[string is double -strict $late] && $late < $setup} { set setup $late }
    if {[string is double -strict $early] && $early < $hold} { set hold $early }
  }
  return [list $setup $hold]
}

# Compare two DEFs of one layout, of which the second may differ only in the flavors of cells' masters, and
# return the count of cells renamed; stop on any other difference
proc compare_flavors {old_def new_def stage} {
  set old [open $old_def]
  set new [open $new_def]
  set section ""
  set pattern {_ASAP7_75t_(R|L|SL) }
  set renamed 0
  set differing 0
  while {[gets $old old_line] >= 0} {
    if {[gets $new new_line] < 0} {
      incr differing
      break
    }
    if {[regexp {^(END )?([A-Z]+)} $old_line -> end name]} { set section [expr {$end eq "" ? $name : ""}] }
    if {$old_line eq $new_line} continue
    if {$section eq "COMPONENTS" && [regsub $pattern $old_line {_ASAP7_75t_ } old_plain] \
      && [regsub $pattern $new_line {_ASAP7_75t_ } new_plain] && $old_plain eq $new_plain} {
      incr renamed
      continue
    }
    if {$differing < 5} { puts "$stage: layout differs: $old_line | $new_line" }
    incr differing
  }
  if {[gets $new new_line] >= 0} { incr differing }
  close $old
  close $new
  if {$differing} { error "the layout changed beyond the swaps: $differing lines differ" }
  return $renamed
}

# Swap each cell whose worst setup slack is under a limit to its twin of a faster flavor, with the same
# footprint and pins. Slacks are read once, ahead of any swap, and cells that drive a clock net are left alone.
proc swap_faster {slack_limit from to} {
  set db [ord::get_db]
  set chosen {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch]} continue
    if {![regexp "^(.+)_ASAP7_75t_${from}\$" [$master getName] -> base]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_$to]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} continue
    set drives_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set drives_clock 1 }
    }
    if {$drives_clock || [lindex [cell_slack $cell] 0] >= $slack_limit} continue
    lappend chosen $inst $twin
  }
  foreach {inst twin} $chosen { $inst swapMaster $twin }
  puts [format "flow: %d cells under %.1f ps of setup slack swapped from %s to %s" [expr {[llength $chosen] / 2}] \
    $slack_limit $from $to]
  return [expr {[llength $chosen] / 2}]
}

# Draw each port's driving chain toward its pin where the settings give a reach: the flop and the inverters and
# buffers between it and the pin, each moved along the edge's normal until its centre lies within the reach
proc pull_port_chains {} {
  global port_chain_reach
  dict for {port reach} $port_chain_reach {
    set block [ord::get_db_block]
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set limit [expr {round($reach * [$block getDefUnits])}]
    set net [[$block findBTerm $port] getNet]
    for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} break
      set box [$driver getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set over [expr {abs($x - $pin_x) + abs($y - $pin_y) - $limit}]
      if {$over > 0} {
        set shift [expr {min($over, abs($x - $pin_x)) * ($x > $pin_x ? -1 : 1)}]
        lassign [$driver getLocation] left bottom
        $driver setLocation [expr {$left + $shift}] $bottom
        puts [format "flow: %s moved %.3f um toward %s" [$driver getName] [expr {abs($shift) / double([$block getDefUnits])}] $port]
      }
      if {![regexp {^(INV|BUF|HB)} [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
  }
}

# Route nets again after an incremental global route was started: drop their wires, end the global route,
# and route in detail. The reports take the stage's name.
proc route_again {nets stage} {
  global bottom_signal_layer top_signal_layer
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/${stage}_congestion.rpt
  detailed_route \
    -bottom_routing_layer $bottom_signal_layer \
    -top_routing_layer $top_signal_layer \
    -output_drc $::env(REPORT_DIR)/${stage}_route_drc.rpt \
    -verbose 1
}

# Count the markers in a report of the router's checker; a missing report counts none
proc marker_count {report} {
  if {![file exists $report]} { return 0 }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}

# Set or lift dont_touch on the spare flops
# A spare flop stays dont_touch, so that no repair resizes it. The steps that
# link it into a chain, hang it on the tree or buffer its link for hold lift
# it for that step alone.
proc hold_spare_flops {held} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_.*_(flop|apbflop)_\d+$} [$inst getName]]} continue
    $inst setDoNotTouch $held
    incr count
  }
  puts "flow: dont_touch [expr {$held ? "set on" : "lifted from"}] $count spare flops"
}

# Follow a clock net back through the tree and its clock gates to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock of [$inst getName] passes $master"
    }
  }
  return ""
}
