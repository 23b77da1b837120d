# Floorplan

source [file join [file dirname [info script]] common.tcl]

read_kit
read_verilog $build/synth.v
link_design $top
read_constraints $::env(FLOW_SDC)
check_constrained

set block [ord::get_db_block]
proc to_dbu {microns} { return [expr {round($microns * [[ord::get_db_block] getDefUnits])}] }
proc to_um {units} { return [expr {double($units) / [[ord::get_db_block] getDefUnits]}] }

# Sum the area that the core must hold, with every flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [$master getName] -> flop flavor]} {
    set twin [[ord::get_db] findMaster "[dict get $scan_twins $flop]_ASAP7_75t_$flavor"]
    set area [expr {[to_um [$twin getWidth]] * [to_um [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
}
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[to_um [$tap getWidth]] * [to_um [$tap getHeight]]}]
puts [format "flow: %d cells of %.1f um2 with scan, macros %.1f um2" $cell_count $cell_area $macro_area]

# Size the core from the utilization target, counting the taps of a first estimate, then make the die 5:1.
# The coefficient macro must stand upright, because turned on its side its pins lie under its own M4
# obstruction, so the core is never shorter than that macro.
set master [[ord::get_db] findMaster [lindex $coefficient_macro 0]]
set core_height_min [expr {ceil([to_um [$master getHeight]] / (2 * $row_height)) * 2 * $row_height}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
for {set round 0} {$round < 3} {incr round} {
  set b [expr {2.0 * $core_margin * ($die_aspect - 1.0)}]
  set core_height [expr {(-$b + sqrt($b * $b + 4.0 * $die_aspect * $core_target)) / (2.0 * $die_aspect)}]
  set core_height [expr {round($core_height / (2 * $row_height)) * 2 * $row_height}]
  set core_height [expr {max($core_height, $core_height_min)}]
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
set zoom_x1 [expr {$core_x1 + $column_control * $core_width}]
set zoom_x2 [expr {$core_x1 + $column_zoom * $core_width}]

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
if {[llength $coefficient] != 1 || [llength $banks] != $delay_banks || [llength $records] != 2} {
  error "expected one coefficient macro, $delay_banks delay banks and two record macros;\
    found [llength $coefficient], [llength $banks] and [llength $records]"
}

# Snap a coordinate down onto a grid that starts at offset
proc snap {value pitch {offset 0.0}} {
  return [expr {floor(($value - $offset) / $pitch + 1e-9) * $pitch + $offset}]
}

# Place the coefficient macro upright at the east end of the zoom column, pins facing west to the MACs.
# Its west edge sits on an odd multiple of 0.216 um, half an M5 track off, as the delay banks' do.
set master [[[$block findInst $coefficient] getMaster] getName]
set macro_w [to_um [[[ord::get_db] findMaster $master] getWidth]]
set x [snap [expr {$zoom_x2 - $macro_w}] 0.432 0.216]
set y [expr {ceil(($core_y1 - 1e-9) / 0.048) * 0.048}]
place_macro -macro_name $coefficient -location [list $x $y] -orientation $coefficient_orient -exact
set zoom_x2 $x

# Place the delay banks upright along the south edge, one beside each MAC, spread over the zoom column
set master [[[$block findInst [lindex $banks 0]] getMaster] getName]
set bank_w [to_um [[[ord::get_db] findMaster $master] getWidth]]
set bank_h [to_um [[[ord::get_db] findMaster $master] getHeight]]
set pitch [expr {($zoom_x2 - $zoom_x1) / [llength $banks]}]
set index 0
# Put each bank's west edge on an odd multiple of 0.216 um, half an M5 track off: on-track banks left their pin
# accesses touching the macro's obstruction
foreach bank $banks {
  set x [snap [expr {$zoom_x1 + ($index + 0.5) * $pitch - $bank_w / 2}] 0.432 0.216]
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
set die [$block getDieArea]
foreach group $pin_groups {
  lassign $group edge start end layer ports
  set count [llength $ports]
  set layer_width [to_um [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
  set index 0
  foreach port $ports {
    set share [expr {$start + ($index + 0.5) * ($end - $start) / $count}]
    switch $edge {
      south { set location [list [expr {$core_x1 + $share * $core_width}] 0]; set size [list $layer_width 0.2] }
      north { set location [list [expr {$core_x1 + $share * $core_width}] [to_um [$die yMax]]]; set size [list $layer_width 0.2] }
      west { set location [list 0 [expr {$core_y1 + $share * $core_height}]]; set size [list 0.2 $layer_width] }
      east { set location [list [to_um [$die xMax]] [expr {$core_y1 + $share * $core_height}]]; set size [list 0.2 $layer_width] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] has no pin" }
}
puts "flow: [llength [$block getBTerms]] pins placed"

save_stage floorplan
