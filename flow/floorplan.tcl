# Floorplan

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] columns.tcl]

read_kit
read_verilog $build/synth.v
link_design $top
read_constraints $::env(FLOW_SDC)
check_constrained

set block [ord::get_db_block]
proc to_dbu {microns} { return [expr {round($microns * [[ord::get_db_block] getDefUnits])}] }
proc to_um {units} { return [expr {double($units) / [[ord::get_db_block] getDefUnits]}] }

# The edge and place of a port's pin: spread evenly over its group's span of the edge, in the group's order
proc pin_point {port} {
  global pin_groups core_x1 core_y1 core_width core_height
  set die [[ord::get_db_block] getDieArea]
  foreach group $pin_groups {
    lassign $group edge start end layer ports
    set index [lsearch -exact $ports $port]
    if {$index < 0} continue
    set share [expr {$start + ($index + 0.5) * ($end - $start) / [llength $ports]}]
    switch $edge {
      south { return [list south [expr {$core_x1 + $share * $core_width}] 0] }
      north { return [list north [expr {$core_x1 + $share * $core_width}] [to_um [$die yMax]]] }
      west { return [list west 0 [expr {$core_y1 + $share * $core_height}]] }
      east { return [list east [to_um [$die xMax]] [expr {$core_y1 + $share * $core_height}]] }
    }
  }
  error "port $port is in no pin group"
}

# Sum the area that the core must hold, with every flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set column_area [dict map {column units} $columns { expr 0.0 }]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [$master getName] -> flop flavor]} {
    set twin [[ord::get_db] findMaster "[dict get $scan_twins $flop]_ASAP7_75t_$flavor"]
    set area [expr {[to_um [$twin getWidth]] * [to_um [$twin getHeight]]}]
  }
  set unit [lindex [split [$inst getName] .] 0]
  dict for {column units} $columns {
    if {$unit in $units} { dict set column_area $column [expr {[dict get $column_area $column] + $area}] }
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
}
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[to_um [$tap getWidth]] * [to_um [$tap getHeight]]}]
puts [format "flow: %d cells of %.1f um2 with scan, macros %.1f um2" $cell_count $cell_area $macro_area]

# Size the core from the utilization target, counting the taps of a first estimate, then make the die 5:1.
# A variant that must fit another's die gives its core's rows instead.
# An upright coefficient macro sets a floor on the core height. On its side it sets none, and its pins are then
# reached by the access script that the flow runs after the floorplan.
set master [[ord::get_db] findMaster [lindex $coefficient_macro 0]]
set coefficient_upright [expr {[lindex $coefficient_orient 0] in {R0 R180 MX MY}}]
set core_height_min 0.0
if {$coefficient_upright} {
  set core_height_min [expr {ceil([to_um [$master getHeight]] / (2 * $row_height)) * 2 * $row_height}]
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]
for {set round 0} {$round < 3} {incr round} {
  set b [expr {2.0 * $core_margin * ($die_aspect - 1.0)}]
  set core_height [expr {(-$b + sqrt($b * $b + 4.0 * $die_aspect * $core_target)) / (2.0 * $die_aspect)}]
  set core_height [expr {round($core_height / (2 * $row_height)) * 2 * $row_height}]
  set core_height [expr {max($core_height, $core_height_min)}]
  if {[info exists core_rows]} { set core_height [expr {$core_rows * $row_height}] }
  set die_height [expr {$core_height + 2 * $core_margin}]
  set die_width [expr {$die_aspect * $die_height}]
  set core_width [expr {floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
  set rows [expr {round($core_height / $row_height)}]
  set taps [expr {$rows * (ceil($core_width / $tap_distance) + 2)}]
  set core_target [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}
set die_h [to_dbu $die_height]
set die_w [expr {round($die_aspect * $die_h)}]
set core_h [to_dbu $core_height]
set core_w [to_dbu $core_width]
set margin_y [to_dbu $core_margin]
set margin_x [expr {($die_w - $core_w) / 2}]
set core_w [expr {$die_w - 2 * $margin_x}]
set core_w [expr {$core_w - $core_w % [to_dbu $site_width]}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [to_um $die_w] [to_um $die_h]] \
  -core_area [list [to_um $margin_x] [to_um $margin_y] [to_um [expr {$margin_x + $core_w}]] [to_um [expr {$margin_y + $core_h}]]]
source $platform/openRoad/make_tracks.tcl
puts [format "flow: die %.3f x %.3f um, core %.3f x %.3f um, %d rows, %.1f%% planned utilization" \
  [to_um $die_w] [to_um $die_h] [to_um $core_w] [to_um $core_h] $rows \
  [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / [to_um [to_um [expr {$core_w * $core_h}]]]}]]

set core [$block getCoreArea]
set core_x1 [to_um [$core xMin]]
set core_y1 [to_um [$core yMin]]
set core_x2 [to_um [$core xMax]]
set core_y2 [to_um [$core yMax]]
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]

# Give each column the share of the core's length that its units take of the cell and macro area, so that
# every column starts at about the same utilization. Top-level cells belong to no column. A variant that keeps
# another's columns gives their east edges instead.
set total_area [tcl::mathop::+ {*}[dict values $column_area]]
set column_bounds {}
set x $core_x1
dict for {column area} $column_area {
  set x2 [expr {$core_x1 + round(($x - $core_x1 + $core_width * $area / $total_area) / $site_width) * $site_width}]
  if {[info exists column_edges] && [dict exists $column_edges $column]} { set x2 [dict get $column_edges $column] }
  set x2 [expr {min($x2, $core_x2)}]
  if {$column eq [lindex [dict keys $columns] end]} { set x2 $core_x2 }
  dict set column_bounds $column [list $x $x2]
  puts [format "flow: column %s from %.3f to %.3f um (%.1f%% of the core), %.1f%% of the area" \
    $column $x $x2 [expr {100 * ($x2 - $x) / $core_width}] [expr {100 * $area / $total_area}]]
  set x $x2
}
lassign [dict get $column_bounds zoom] zoom_x1 zoom_x2

# Find the macros by their masters, in name order
proc find_macros {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match [lindex $master_pattern 0] [[$inst getMaster] getName]]
        && [string match [lindex $master_pattern 1] [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set coefficient [find_macros $coefficient_macro]
set banks [find_macros $delay_bank_macro]
set records [find_macros $record_macro]
if {[llength $coefficient] != [llength $coefficient_orient] || [llength $banks] != $delay_banks || [llength $records] != 2} {
  error "expected [llength $coefficient_orient] coefficient macros, $delay_banks delay banks and two record macros;\
    found [llength $coefficient], [llength $banks] and [llength $records]"
}

# Snap a coordinate down onto a grid that starts at offset
proc snap {value pitch {offset 0.0}} {
  return [expr {floor(($value - $offset) / $pitch + 1e-9) * $pitch + $offset}]
}

set master [[[$block findInst [lindex $coefficient 0]] getMaster] getName]
set macro_w [to_um [[[ord::get_db] findMaster $master] getWidth]]
set macro_h [to_um [[[ord::get_db] findMaster $master] getHeight]]
# The delay banks' size, and the share of the zoom column that each MAC lane and its bank take
set master [[[$block findInst [lindex $banks 0]] getMaster] getName]
set bank_w [to_um [[[ord::get_db] findMaster $master] getWidth]]
set bank_h [to_um [[[ord::get_db] findMaster $master] getHeight]]
set pair_w 0.0
set lanes_west [llength $banks]
set lead 0.0
set bank_gap [expr {2 * $macro_halo}]
if {[llength $coefficient] == 2} {
  # Give every lane box the same width: the first slot makes up for the column channel, and each bank stands one
  # halo short of its slot's end, so that the next box starts at the slot's start
  set pair_w [expr {2 * $macro_w + $coefficient_channel + 2 * $macro_halo}]
  set lanes_west $coefficient_lanes_west
  set lead [expr {$column_channel / 2}]
  set bank_gap $macro_halo
}
proc slot_start {index} {
  global zoom_x1 pitch lead pair_w lanes_west
  return [expr {$zoom_x1 + $index * $pitch + ($index > 0 ? $lead : 0.0) + ($index >= $lanes_west ? $pair_w : 0.0)}]
}

if {[llength $coefficient] == 2} {
  # Place the two coefficient macros upright on the south edge, east of the first lanes, with their pins facing
  # each other across the channel of the capture register row. The mirrored west one sits on the 0.432 um grid,
  # as the mirrored record macros do, and the east one's west edge on an odd multiple of 0.216 um, as the banks'.
  set pitch [expr {($zoom_x2 - $zoom_x1 - $pair_w - $lead) / [llength $banks]}]
  set y [expr {ceil(($core_y1 - 1e-9) / 0.048) * 0.048}]
  set x [snap [expr {[slot_start $lanes_west] - $pair_w + $macro_halo + 0.431}] 0.432]
  lassign $coefficient_orient west_orient east_orient
  place_macro -macro_name [lindex $coefficient 0] -location [list $x $y] -orientation $west_orient -exact
  set x [snap [expr {$x + $macro_w + $coefficient_channel + 0.431}] 0.432 0.216]
  place_macro -macro_name [lindex $coefficient 1] -location [list $x $y] -orientation $east_orient -exact
  foreach inst $coefficient {
    set box [[$block findInst $inst] getBBox]
    puts [format "flow: coefficient macro %s %s at %.3f %.3f to %.3f %.3f" $inst [[$block findInst $inst] getOrient] \
      [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
  }
} elseif {$coefficient_upright} {
  # Place the coefficient macro upright at the east end of the zoom column, pins facing west to the MACs.
  # Its west edge sits on an odd multiple of 0.216 um, half an M5 track off, as the delay banks' do.
  set x [snap [expr {$zoom_x2 - $macro_w}] 0.432 0.216]
  set y [expr {ceil(($core_y1 - 1e-9) / 0.048) * 0.048}]
  place_macro -macro_name $coefficient -location [list $x $y] -orientation $coefficient_orient -exact
  set zoom_x2 $x
} else {
  # Lay the coefficient macro on its side along the north edge at the east end of the zoom column, pins facing
  # south to the MACs
  set x [snap [expr {$zoom_x2 - $macro_h}] 0.048]
  set y [snap [expr {$core_y2 - $macro_w}] 0.048]
  place_macro -macro_name $coefficient -location [list $x $y] -orientation $coefficient_orient -exact

  # Move it west until every pin is centred on an M5 track, so that each leaves the macro on its own track
  set pin [[lindex [[$block findInst $coefficient] getITerms] 0] getBBox]
  set centre [to_um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set offset [expr {fmod($centre - $coefficient_track_offset + 1000 * $coefficient_track_pitch, $coefficient_track_pitch)}]
  set x [expr {$x - $offset}]
  [$block findInst $coefficient] setPlacementStatus PLACED
  place_macro -macro_name $coefficient -location [list $x $y] -orientation $coefficient_orient -exact
  puts [format "flow: coefficient macro %s at %.3f %.3f, moved %.3f um onto the M5 tracks" $coefficient_orient $x $y $offset]
}

# Place the delay banks upright along the south edge, each at the east end of its MAC's lane, or in the middle of
# its share of the zoom column where the lanes share the column. The lanes east of a coefficient pair start
# after it.
set pitch [expr {($zoom_x2 - $zoom_x1 - $pair_w - $lead) / [llength $banks]}]
set index 0
# Put each bank's west edge on an odd multiple of 0.216 um, half an M5 track off: on-track banks left their pin
# accesses touching the macro's obstruction
foreach bank $banks {
  set slot_x1 [slot_start $index]
  set slot_x2 [expr {$index == [llength $banks] - 1 ? $zoom_x2 : [slot_start [expr {$index + 1}]] - ($index + 1 == $lanes_west ? $pair_w : 0.0)}]
  if {$lane_band > 0} {
    set x [snap [expr {$slot_x2 - $bank_w - $bank_gap}] 0.432 0.216]
  } else {
    set x [snap [expr {($slot_x1 + $slot_x2 - $bank_w) / 2}] 0.432 0.216]
  }
  set y [expr {ceil(($core_y1 - 1e-9) / 0.048) * 0.048}]
  place_macro -macro_name $bank -location [list $x $y] -orientation $delay_bank_orient -exact
  incr index
}

# Place the record macros in the north-west corner, pins facing east, with a channel for the first one's pins
set master [[[$block findInst [lindex $records 0]] getMaster] getName]
set record_w [to_um [[[ord::get_db] findMaster $master] getWidth]]
set record_h [to_um [[[ord::get_db] findMaster $master] getHeight]]
set x [expr {ceil(($core_x1 - 1e-9) / 0.216) * 0.216}]
set y [snap [expr {$core_y2 - $record_h}] 0.048]
foreach record $records {
  place_macro -macro_name $record -location [list $x $y] -orientation $record_orient -exact
  set x [snap [expr {$x + $record_w + $record_gap + 0.215}] 0.216]
}
set record_bottom $y

# Fence each column's units into the column, so that the data flows from east to west as planned.
# The global placer closes a region to every other cell, so the few cells of no region stand in a channel
# between the columns. The regions guide only the global placement: detailed placement removes them.
if {$column_regions} {
  set column_of {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set unit [lindex [split [$inst getName] .] 0]
    dict for {column units} $columns {
      if {$unit in $units} { dict set column_of [$inst getName] $column }
    }
    if {$lane_band > 0 && [regexp {^u_zoom\.lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane]} {
      dict set column_of [$inst getName] lane_$lane
    }
  }

  # Move the cells that the settings name into their columns
  set column_of [dict merge $column_of [moved_cell_columns $block]]

  # Put the top-level cells that the settings tie to a port into that port's box
  dict for {port spec} $port_cells {
    foreach inst [$block getInsts] {
      foreach pattern [lindex $spec 0] {
        if {[string match $pattern [$inst getName]]} { dict set column_of [$inst getName] port_$port }
      }
    }
  }

  # Put each other top-level cell in the column that holds most of the cells it shares a net with. A second pass
  # follows short chains of top-level cells, such as a port register and the inverter after it.
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [dict exists $column_of [$inst getName]]} continue
      set votes {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} continue
        foreach other [$net getITerms] {
          set name [[$other getInst] getName]
          if {[dict exists $column_of $name]} { dict incr votes [dict get $column_of $name] }
        }
      }
      if {[dict size $votes]} {
        dict set column_of [$inst getName] [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      }
    }
  }

  # Each column's box, less the channels between columns
  set region_boxes {}
  dict for {column units} $columns {
    lassign [dict get $column_bounds $column] x1 x2
    if {$x1 > $core_x1} { set x1 [expr {$x1 + $column_channel / 2}] }
    if {$x2 < $core_x2} { set x2 [expr {$x2 - $column_channel / 2}] }
    dict set region_boxes $column [list [list $x1 $core_y1 $x2 $core_y2]]
  }

  # Cut each port's box, clear of the macros' halos, out of the column that holds its pin: the column keeps the
  # strips south and north of it and the rest of the band beside it
  dict for {port spec} $port_cells {
    lassign [pin_point $port] edge pin_x pin_y
    set reach [lindex $spec 1]
    if {$edge ni {west east}} { error "port $port: a port box needs a pin on the west or east edge" }
    set bx1 [expr {$edge eq "west" ? $core_x1 : $core_x2 - 2 * $reach}]
    set bx2 [expr {$bx1 + 2 * $reach}]
    set by1 [expr {max($core_y1, $pin_y - $reach)}]
    set by2 [expr {min($core_y2, $pin_y + $reach)}]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {[to_um [$box xMin]] - $macro_halo >= $bx2 || [to_um [$box xMax]] + $macro_halo <= $bx1} continue
      if {[to_um [$box yMin]] >= $pin_y} { set by2 [expr {min($by2, [to_um [$box yMin]] - $macro_halo)}] }
      if {[to_um [$box yMax]] <= $pin_y} { set by1 [expr {max($by1, [to_um [$box yMax]] + $macro_halo)}] }
    }
    dict for {column boxes} $region_boxes {
      lassign [lindex $boxes 0] x1 y1 x2 y2
      if {[llength $boxes] != 1 || $bx1 < $x1 - 1e-6 || $bx2 > $x2 + 1e-6} continue
      set cut [list [list $x1 $y1 $x2 $by1]]
      lappend cut [expr {$edge eq "west" ? [list $bx2 $by1 $x2 $by2] : [list $x1 $by1 $bx1 $by2]}]
      lappend cut [list $x1 $by2 $x2 $y2]
      dict set region_boxes $column [lmap box $cut { expr {[lindex $box 3] - [lindex $box 1] > 0.1 ? $box : [continue]} }]
    }
    dict set region_boxes port_$port [list [list $bx1 $by1 $bx2 $by2]]
  }

  # Give each MAC lane a box west of its bank, from the previous bank or coefficient macro, in a band along the
  # south edge, so that no lane spreads over its bank. The rest of the zoom column keeps the band's north side and
  # its east end. Beside a coefficient pair each lane also takes the band over its bank, and the rest of the zoom
  # column the channel between the two macros and the band over them.
  if {$lane_band > 0} {
    lassign [lindex [dict get $region_boxes zoom] 0] band_x1 y1 x2 y2
    set x1 $band_x1
    set lane_top 0.0
    set lane 0
    set pair_boxes [lmap inst $coefficient { [$block findInst $inst] getBBox }]
    foreach bank $banks {
      set box [[$block findInst $bank] getBBox]
      if {[llength $coefficient] == 2 && $lane == $lanes_west} {
        set x1 [expr {[to_um [[lindex $pair_boxes 1] xMax]] + $macro_halo}]
      }
      set lane_x2 [expr {[to_um [$box xMin]] - $macro_halo}]
      set lane_top [expr {[to_um [$box yMax]] + $macro_halo + $lane_band}]
      set boxes [list [list $x1 $y1 $lane_x2 $lane_top]]
      if {[llength $coefficient] == 2} {
        lappend boxes [list $lane_x2 [expr {[to_um [$box yMax]] + $macro_halo}] \
          [expr {min([to_um [$box xMax]] + $macro_halo, $x2)}] $lane_top]
      }
      dict set region_boxes lane_$lane $boxes
      set x1 [expr {[to_um [$box xMax]] + $macro_halo}]
      incr lane
    }
    set boxes [list [list $band_x1 $lane_top $x2 $y2]]
    if {$x2 - $x1 > 1.0} { lappend boxes [list $x1 $y1 $x2 $lane_top] }
    if {[llength $coefficient] == 2} {
      lassign $pair_boxes west east
      set pair_top [expr {[to_um [$west yMax]] + $macro_halo}]
      lappend boxes [list [expr {[to_um [$west xMax]] + $macro_halo}] $y1 [expr {[to_um [$east xMin]] - $macro_halo}] $pair_top]
      if {$lane_top - $pair_top > 0.5} {
        lappend boxes [list [expr {[to_um [$west xMin]] - $macro_halo}] $pair_top [expr {[to_um [$east xMax]] + $macro_halo}] $lane_top]
      }
    }
    dict set region_boxes zoom $boxes
  }

  dict for {name boxes} $region_boxes {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      odb::dbBox_create $region [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
    }
    set group [odb::dbGroup_create $region $name]
    set members 0
    dict for {cell owner} $column_of {
      if {$owner ne $name} continue
      $group addInst [$block findInst $cell]
      incr members
    }
    puts "flow: region $name holds $members cells in [llength $boxes] boxes"
  }
  puts "flow: [expr {$cell_count - [dict size $column_of]}] cells in no region"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
check_macros

# Cut the rows around the macros and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Drop row pieces that got no tap, so that no cell can land beyond a tap's reach
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master} continue
  set box [$inst getBBox]
  dict lappend taps_by_row [$box yMin] [$box xMin]
}
set dropped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} { set tapped 1 }
    }
  }
  if {!$tapped} {
    odb::dbRow_destroy $row
    incr dropped
  }
}
puts "flow: [llength [$block getRows]] rows, $dropped without a tap dropped"

# Place the pins edge by edge in their documented order
foreach group $pin_groups {
  lassign $group edge start end layer ports
  set layer_width [to_um [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
  set size [expr {$edge in {south north} ? [list $layer_width 0.2] : [list 0.2 $layer_width]}]
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [lrange [pin_point $port] 1 2] -pin_size $size -force_to_die_boundary
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] has no pin" }
}
puts "flow: [llength [$block getBTerms]] pins placed"

save_stage floorplan
