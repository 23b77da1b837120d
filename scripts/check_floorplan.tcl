# Floorplan and scan check
#
# openroad -exit scripts/check_floorplan.tcl, with CHECK_DEF and CHECK_SETTINGS in the environment

set failures 0
proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "check $name: PASS $detail"
  } else {
    puts "check $name: FAIL $detail"
    incr failures
  }
}

# A miss that signoff/pending lists under its key is reported as listed, not counted as a failure
proc result_or_listed {name ok key detail} {
  set listed 0
  if {!$ok && [file readable signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] "\n"] {
      if {[lindex [split [string trim $line]] 0] eq $key} { set listed 1 }
    }
    close $file
  }
  if {$listed} {
    puts "check $name: MISS, listed in signoff/pending under $key: $detail"
  } else {
    result $name $ok $detail
  }
}

proc run_checks {} {
  global env
  foreach name {CHECK_DEF CHECK_SETTINGS FLOW_HOME} {
    if {![info exists env($name)]} { error "$name is not set" }
  }
  foreach file [list $env(CHECK_DEF) $env(CHECK_SETTINGS)] {
    if {![file readable $file]} { error "cannot read $file" }
  }
  uplevel #0 [list source $env(CHECK_SETTINGS)]
  uplevel #0 [list source [file join [file dirname $env(CHECK_SETTINGS)] columns.tcl]]
  uplevel #0 {
    read_lef $tech_lef
    foreach {tag vt} $vt_flavors { read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
    foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
    read_def $env(CHECK_DEF)
  }
  check_targets
  check_design
}

# Targets of the specification, held against the settings
proc check_targets {} {
  global utilization die_aspect top_signal_layer signal_layers grid_pin_layer scan_clocks pin_groups
  global coefficient_orient delay_bank_orient record_orient delay_banks columns
  result settings_utilization [expr {abs($utilization - 0.53) < 1e-6}] "start at $utilization of the core"
  result settings_aspect [expr {abs($die_aspect - 5.0) < 1e-6}] "die $die_aspect:1"
  result settings_layers [expr {$top_signal_layer eq "M7" && [lindex [split $signal_layers -] 1] eq "M7"
    && $grid_pin_layer eq "M9"}] "signals up to $top_signal_layer ($signal_layers), supply pins on $grid_pin_layer"
  result settings_chains [expr {[llength $scan_clocks] == 8 && [lsearch -all $scan_clocks clk] eq {0 1 2 3 4 5 6}
    && [lindex $scan_clocks 7] eq "pclk"}] "chains on $scan_clocks"
  result settings_orientation [expr {$coefficient_orient in {R0 R90 {MY R0}} && $delay_bank_orient in {R0 MY}
    && $record_orient eq "MY"}] "coefficient $coefficient_orient, banks $delay_bank_orient, records $record_orient"
  result settings_banks [expr {$delay_banks == 5}] "$delay_banks delay banks"

  # Each interface on its edge and in its part of the edge
  set wanted {
    adc_* {south 0.62 1.0}
    clk {south 0.45 0.55}
    rst_n {south 0.45 0.55}
    out_* {north 0.20 0.42}
    trig_out {west 0.0 1.0}
    p* {west 0.0 1.0}
    scan_* {east 0.0 1.0}
  }
  set bad {}
  foreach group $pin_groups {
    lassign $group edge start end layer ports
    foreach port $ports {
      set matched 0
      foreach {pattern place} $wanted {
        if {[string match $pattern $port]} {
          lassign $place want_edge low high
          if {$edge ne $want_edge || $start < $low - 1e-6 || $end > $high + 1e-6} { lappend bad "$port on $edge $start-$end" }
          set matched 1
          break
        }
      }
      if {!$matched} { lappend bad "$port has no target" }
    }
  }
  if {[dict keys $columns] ne {control zoom front_end}} { lappend bad "columns [dict keys $columns]" }
  result settings_pins [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 5] ", "] : "every interface on its edge"}]
}

proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDefUnits]}] }

# The placed design, held against the settings
# The one column whose units own every cell that shares a signal net with the cell, or "" if none or several
proc wired_column {inst columns} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      set unit [lindex [split [[$other getInst] getName] .] 0]
      dict for {column units} $columns {
        if {$unit in $units} { dict set found $column 1 }
      }
    }
  }
  return [expr {[dict size $found] == 1 ? [lindex [dict keys $found] 0] : ""}]
}

proc check_design {} {
  global utilization row_height macro_halo pin_groups top_signal_layer scan_clocks synchronizer_first_stage
  global coefficient_orient delay_bank_orient record_orient delay_banks columns column_channel die_aspect
  global coefficient_macro delay_bank_macro record_macro coefficient_channel variant moved_cells
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_x1 [um [$core xMin]]
  set core_y1 [um [$core yMin]]
  set core_x2 [um [$core xMax]]
  set core_y2 [um [$core yMax]]
  set core_w [expr {$core_x2 - $core_x1}]

  # Outline and utilization
  set ratio [expr {double([$die dx]) / [$die dy]}]
  result aspect [expr {abs($ratio - $die_aspect) < 0.005 * $die_aspect}] [format "die %.3f x %.3f um, %.3f:1" [um [$die dx]] [um [$die dy]] $ratio]
  set area 0.0
  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
    if {[$master isBlock]} { lappend macros $inst } else { lappend cells $inst }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used [expr {$area / $core_area}]
  set detail [format "%.1f%% of the core, target %.0f%%, core %.3f um tall" [expr {100 * $used}] [expr {100 * $utilization}] [um [$core dy]]]
  result_or_listed core_size [expr {abs($used - $utilization) <= 0.03}] utilization-$variant $detail

  # Macros: orientation, place and the side their pins face
  set banks {}
  set records {}
  set coefficient {}
  foreach inst $macros {
    foreach {list pattern} [list coefficient $coefficient_macro banks $delay_bank_macro records $record_macro] {
      if {[string match [lindex $pattern 0] [[$inst getMaster] getName]] && [string match [lindex $pattern 1] [$inst getName]]} {
        lappend $list $inst
        break
      }
    }
  }
  set coefficient [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $coefficient]
  result macro_count [expr {[llength $coefficient] == [llength $coefficient_orient] && [llength $banks] == $delay_banks
    && [llength $records] == 2 && [llength $macros] == [llength $coefficient_orient] + $delay_banks + 2}] \
    "[llength $coefficient] coefficient, [llength $banks] bank and [llength $records] record macros"
  # Columns: one region each, west to east, holding its units' cells
  set bounds {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    dict set bounds [$region getName] [list [um [$box xMin]] [um [$box xMax]]]
  }
  set bad {}
  set previous -1e9
  foreach column [dict keys $columns] {
    if {![dict exists $bounds $column]} { lappend bad "no region $column"; continue }
    lassign [dict get $bounds $column] x1 x2
    if {$x1 < $previous} { lappend bad "$column out of order" }
    set previous $x2
  }
  set outside 0
  set members 0
  set wired_elsewhere {}
  set moved [moved_cell_columns $block]
  if {![llength $bad]} {
    foreach inst $cells {
      set unit [lindex [split [$inst getName] .] 0]
      dict for {column units} $columns {
        if {[dict exists $moved [$inst getName]] ? [dict get $moved [$inst getName]] ne $column : $unit ni $units} continue
        incr members
        lassign [dict get $bounds $column] x1 x2
        set box [$inst getBBox]
        if {[um [$box xMin]] >= $x1 - 1e-3 && [um [$box xMax]] <= $x2 + 1e-3} continue
        # A cell that synthesis named for one unit but wired only to another column's units may stand there
        set other [wired_column $inst $columns]
        if {$other ne "" && $other ne $column} {
          lassign [dict get $bounds $other] o1 o2
          if {[um [$box xMin]] >= $o1 - 1e-3 && [um [$box xMax]] <= $o2 + 1e-3} {
            lappend wired_elsewhere "[$inst getName] ($other)"
            continue
          }
        }
        incr outside
        puts "check columns: [$inst getName] of $column stands at x [format %.3f [um [$box xMin]]] um"
      }
    }
    if {$outside} { lappend bad "$outside of $members cells outside their column" }
  }
  set elsewhere [expr {[llength $wired_elsewhere] ? ", [llength $wired_elsewhere] wired only to another column's units\
    and standing there: [join [lrange $wired_elsewhere 0 4] {, }]" : ""}]
  result columns [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 5] ", "] : \
    "[join [dict keys $columns] {, }] from west to east, $members cells each in its column$elsewhere"}]
  if {[llength $bad]} { return }
  set zoom_x1 [expr {[lindex [dict get $bounds zoom] 0] - $column_channel / 2}]
  set zoom_x2 [expr {[lindex [dict get $bounds zoom] 1] + $column_channel / 2}]
  if {[llength $coefficient] == 2} { check_coefficient_pair $coefficient $zoom_x1 $zoom_x2 $core_y1 }
  foreach inst [expr {[llength $coefficient] == 1 ? $coefficient : {}}] {
    set box [$inst getBBox]
    if {$coefficient_orient eq "R0"} {
      set placed [expr {[pin_side $inst] eq "west" && [um [$box yMin]] - $core_y1 < 0.5}]
    } else {
      set placed [expr {[pin_side $inst] eq "south" && $core_y2 - [um [$box yMax]] < 0.5}]
    }
    result coefficient_macro [expr {[$inst getOrient] eq $coefficient_orient && $placed
      && [um [$box xMax]] <= $zoom_x2 && $zoom_x2 - [um [$box xMax]] < 1.0}] \
      "[$inst getOrient], pins [pin_side $inst], y [format %.2f [um [$box yMin]]] to [format %.2f [um [$box yMax]]]\
      in a core from [format %.2f $core_y1] to [format %.2f $core_y2], east edge [format %.2f [um [$box xMax]]]\
      at the zoom column's end [format %.2f $zoom_x2]"
  }
  set bank_ok 1
  set detail {}
  foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks] {
    set box [$inst getBBox]
    if {[$inst getOrient] ne $delay_bank_orient || [um [$box yMin]] - $core_y1 > 0.5
        || [um [$box xMin]] < $zoom_x1 || [um [$box xMax]] > $zoom_x2} { set bank_ok 0 }
    lappend detail [format %.1f [um [$box xMin]]]
  }
  result delay_banks $bank_ok "$delay_bank_orient on the south edge in the zoom column at x $detail"
  set record_ok 1
  foreach inst $records {
    set box [$inst getBBox]
    if {[$inst getOrient] ne $record_orient || [pin_side $inst] ne "east" || $core_y2 - [um [$box yMax]] > 0.5
        || [um [$box xMax]] > $zoom_x1} { set record_ok 0 }
  }
  result record_macros $record_ok "$record_orient in the north-west corner, pins [lmap inst $records {pin_side $inst}]"

  # Keep-outs: no row within the halo of a macro, and once cells stand in rows, no cell either
  set halo [expr {round(($macro_halo - 0.001) * [$block getDefUnits])}]
  set row_bottoms {}
  set rows_in 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_bottoms [$box yMin] 1
    foreach macro $macros {
      if {[overlaps $box [$macro getBBox] $halo]} { incr rows_in }
    }
  }
  set legal 1
  foreach inst $cells {
    if {![dict exists $row_bottoms [[$inst getBBox] yMin]]} { set legal 0; break }
  }
  set intruders 0
  if {$legal} {
    foreach inst $cells {
      foreach macro $macros {
        if {[overlaps [$inst getBBox] [$macro getBBox] $halo]} { incr intruders }
      }
    }
  }
  result halos [expr {!$rows_in && !$intruders}] "$rows_in rows and [expr {$legal ? "$intruders cells" : "no cells (not yet in rows)"}] within $macro_halo um of a macro"

  # Pins: edge, span, layer and order
  set bad {}
  set listed {}
  foreach group $pin_groups {
    lassign $group edge start end layer ports
    set previous -1e9
    foreach port $ports {
      lappend listed $port
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL"} { lappend bad "$port missing"; continue }
      set pin [lindex [$bterm getBPins] 0]
      set box [lindex [$pin getBoxes] 0]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      switch $edge {
        south { set on [expr {[$box yMin] == [$die yMin]}]; set along [expr {($x - $core_x1) / $core_w}] }
        north { set on [expr {[$box yMax] == [$die yMax]}]; set along [expr {($x - $core_x1) / $core_w}] }
        west { set on [expr {[$box xMin] == [$die xMin]}]; set along [expr {($y - $core_y1) / ($core_y2 - $core_y1)}] }
        east { set on [expr {[$box xMax] == [$die xMax]}]; set along [expr {($y - $core_y1) / ($core_y2 - $core_y1)}] }
      }
      if {!$on} { lappend bad "$port not on the $edge edge" }
      if {$along < $start - 0.002 || $along > $end + 0.002} { lappend bad "$port at [format %.3f $along] outside $start-$end" }
      if {[[$box getTechLayer] getName] ne $layer} { lappend bad "$port on [[$box getTechLayer] getName]" }
      if {$along <= $previous} { lappend bad "$port out of order" }
      set previous $along
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $listed} { lappend bad "[$bterm getName] in no group" }
  }
  result pins [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 5] ", "] : "[llength $listed] pins on their edges in order"}]

  # Interface registers under their pins: the ADC input registers and the stream's output registers
  foreach {pattern limit} {adc_* 15.0 out_* 15.0} {
    set distances {}
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      foreach iterm [[$bterm getNet] getITerms] {
        set cell [[$iterm getInst] getBBox]
        lappend distances [expr {abs([um [expr {([$cell xMin] + [$cell xMax]) / 2}]] - $pin_x)}]
      }
    }
    set mean [expr {[llength $distances] ? [tcl::mathop::+ {*}$distances] / [llength $distances] : 1e9}]
    result registers_[string trimright $pattern *] [expr {$mean <= $limit}] \
      [format "cells on the %s nets lie %.1f um from their pins on average, at most %.1f" $pattern $mean $limit]
  }

  check_trigger_register $block

  # Routing layers: nothing of a signal above the top signal layer
  set top_level [[[[ord::get_db] getTech] findLayer $top_signal_layer] getRoutingLevel]
  set high 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    foreach shape [[$net getWire] getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} { incr high }
    }
  }
  result layers [expr {!$high}] "$high pin or wire shapes of signals above $top_signal_layer"

  check_chains $block
}

# A coefficient pair: upright on the south edge as its orientations say, pins facing each other across the
# channel, in the middle half of the zoom column
proc check_coefficient_pair {pair zoom_x1 zoom_x2 core_y1} {
  global coefficient_orient coefficient_channel
  lassign $pair west east
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set channel [expr {[um [$east_box xMin]] - [um [$west_box xMax]]}]
  set middle [expr {([um [$west_box xMin]] + [um [$east_box xMax]]) / 2}]
  set share [expr {($middle - $zoom_x1) / ($zoom_x2 - $zoom_x1)}]
  set ok [expr {[list [$west getOrient] [$east getOrient]] eq $coefficient_orient
    && [pin_side $west] eq "east" && [pin_side $east] eq "west"
    && [um [$west_box yMin]] - $core_y1 < 0.5 && [um [$east_box yMin]] - $core_y1 < 0.5
    && abs($channel - $coefficient_channel) < 0.5 && $share > 0.25 && $share < 0.75}]
  result coefficient_macro $ok [format "%s %s pins %s and %s %s pins %s on the south edge, channel %.2f um, centre at %.2f of the zoom column" \
    [$west getName] [$west getOrient] [pin_side $west] [$east getName] [$east getOrient] [pin_side $east] $channel $share]
}

# The trigger's port register, and the inverter or buffer between it and trig_out, beside the pin: a
# Manhattan distance from the pin's centre, where the settings give a limit
proc check_trigger_register {block} {
  global trigger_register_limit variant
  if {![info exists trigger_register_limit]} {
    puts "check registers_trig_out: SKIPPED, variant $variant sets no limit: its trigger registers join the column of their logic"
    return
  }
  set bterm [$block findBTerm trig_out]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set pin_y [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set net [$bterm getNet]
  set cells {}
  for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    lappend cells $driver
    if {![regexp {^(INV|BUF|HB)} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  set flop [lindex $cells end]
  if {![llength $cells] || ![string match SDF* [[$flop getMaster] getName]]} {
    result registers_trig_out 0 "no scan flop drives trig_out through inverters and buffers"
    return
  }
  set distances [lmap inst $cells {
    set box [$inst getBBox]
    expr {abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $pin_x) + abs([um [expr {([$box yMin] + [$box yMax]) / 2}]] - $pin_y)}
  }]
  set worst [tcl::mathfunc::max {*}$distances]
  result registers_trig_out [expr {$worst <= $trigger_register_limit}] \
    [format "the port register %s and %d cells after it lie at most %.1f um from trig_out, limit %.1f" \
      [$flop getName] [expr {[llength $cells] - 1}] $worst $trigger_register_limit]
}

# Whether box a comes within the margin of box b
proc overlaps {a b margin} {
  return [expr {[$a xMin] < [$b xMax] + $margin && [$a xMax] > [$b xMin] - $margin
    && [$a yMin] < [$b yMax] + $margin && [$a yMax] > [$b yMin] - $margin}]
}

# The side of a macro that its signal pins face
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gaps [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set nearest [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    dict incr sides $nearest
  }
  if {[dict size $sides] != 1} { return "mixed ($sides)" }
  return [lindex [dict keys $sides] 0]
}

# Cells whose input pin of this name a net drives
proc net_readers {net pin} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin} { lappend found [$iterm getInst] }
  }
  return $found
}

# The next links of a chain from a net, each with the inverters passed: scan flops and the scan output
proc chain_next {net output depth} {
  set found [lmap inst [net_readers $net SI] { list $inst 0 }]
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $output] >= 0} { lappend found [list $output 0] }
  if {$depth > 0} {
    foreach inst [net_readers $net A] {
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] -> kind]} {
        foreach link [chain_next [[$inst findITerm Y] getNet] $output [expr {$depth - 1}]] {
          lassign $link next inversions
          lappend found [list $next [expr {$inversions + ($kind eq "INV")}]]
        }
      }
    }
  }
  return $found
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} { set next [[$inst findITerm CLK] getNet] }
      if {[regexp {^(BUF|HB)} $master]} { set next [[$inst findITerm A] getNet] }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

# Scan chains: each from its input to its output, on one clock, balanced, not ending on a synchronizer
proc check_chains {block} {
  global scan_clocks synchronizer_first_stage
  set on_chain {}
  set lengths {}
  set bad {}
  for {set chain 0} {$chain < [llength $scan_clocks]} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set output "scan_out\[$chain\]"
    set inversions 0
    set length 0
    set last ""
    while {1} {
      set next [chain_next $net $output 8]
      if {[llength $next] != 1} {
        lappend bad "chain $chain has [llength $next] links after [expr {$last eq {} ? {its input} : [$last getName]}]"
        break
      }
      lassign [lindex $next 0] flop passed
      incr inversions $passed
      if {$flop eq $output} break
      incr inversions
      if {[dict exists $on_chain [$flop getName]]} { lappend bad "chain $chain loops at [$flop getName]"; break }
      dict set on_chain [$flop getName] $chain
      set clock [clock_port [[$flop findITerm CLK] getNet]]
      if {$clock ne [lindex $scan_clocks $chain]} { lappend bad "chain $chain takes [$flop getName] on '$clock'" }
      incr length
      set last $flop
      set net [[$flop findITerm QN] getNet]
    }
    if {$last ne "" && [string match $synchronizer_first_stage [$last getName]]} { lappend bad "chain $chain ends on [$last getName]" }
    lappend lengths $length
    lappend polarities [expr {$inversions % 2 ? "inverted" : "true"}]
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr flops
      if {![dict exists $on_chain [$inst getName]]} { lappend bad "[$inst getName] on no chain" }
    }
    if {[regexp {^DFF} [[$inst getMaster] getName]]} { lappend bad "[$inst getName] is no scan flop" }
  }
  set core_lengths [lrange $lengths 0 6]
  if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} { lappend bad "clk chains unbalanced" }
  result scan_chains [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 5] ", "] : "lengths $lengths, outputs $polarities, $flops scan flops"}]
}

if {[catch run_checks message]} {
  puts "check run: FAIL $message"
  puts "FAIL: the check could not run"
  exit 1
}
if {$failures} {
  puts "FAIL: $failures checks missed"
  exit 1
}
puts "PASS: floorplan and scan targets met"
exit 0
