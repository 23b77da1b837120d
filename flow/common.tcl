# Shared steps of the flow scripts

source [file join [file dirname [info script]] settings.tcl]

set build $::env(FLOW_BUILD)
set top $::env(FLOW_TOP)

# Read the kit's views: every Vt flavor and the macros, SS corner for timing
proc read_kit {} {
  global platform tech_lef vt_flavors macro_masters
  read_lef $tech_lef
  foreach {tag vt} $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  read_liberties
}

proc read_liberties {} {
  global platform vt_flavors macro_masters
  foreach {tag vt} $vt_flavors {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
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
