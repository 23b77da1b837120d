# Spare cells

source [file join [file dirname [info script]] common.tcl]

# Pass the placement on unchanged where the variant has no spares
if {!$spare_cells} {
  foreach kind {odb def} {
    file copy -force $build/place_global.$kind $build/spares.$kind
  }
  set listing [open $build/spares.tsv w]
  puts $listing "name\tmaster\tcolumn\tcluster\ttype\tx\ty"
  close $listing
  puts "spares: none in variant $variant, the placement passes unchanged"
  exit 0
}

load_stage place_global

set db [ord::get_db]
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / $units}]
set core_y1 [expr {[$core yMin] / $units}]
set core_x2 [expr {[$core xMax] / $units}]
set core_y2 [expr {[$core yMax] / $units}]

# Macro boxes in um
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
    [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}

# Each column's span, from the boxes of its region and of the lanes inside it
set column_spans {}
foreach region [$block getRegions] {
  set name [$region getName]
  set column [expr {[string match lane_* $name] ? "zoom" : $name}]
  if {![dict exists $columns $column]} continue
  foreach box [$region getBoundaries] {
    set x1 [expr {[$box xMin] / $units}]
    set x2 [expr {[$box xMax] / $units}]
    if {[dict exists $column_spans $column]} {
      lassign [dict get $column_spans $column] old_x1 old_x2
      set x1 [expr {min($x1, $old_x1)}]
      set x2 [expr {max($x2, $old_x2)}]
    }
    dict set column_spans $column [list $x1 $x2]
  }
}
if {[dict size $column_spans] != [dict size $columns]} { error "spares: the regions give spans for [dict keys $column_spans] only" }

proc column_at {x} {
  global column_spans
  set best ""
  set best_distance 1e30
  dict for {column span} $column_spans {
    lassign $span x1 x2
    set distance [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0.0)}]
    if {$distance < $best_distance} {
      set best $column
      set best_distance $distance
    }
  }
  return $best
}

# Find the narrow regions between macros on the south edge
# A lane's south part and the coefficient channel lie between two macros that
# stand closer than the pitch, so a grid point seldom lands in them. Each gets
# clusters of its own, one per pitch of its height.
set south [lsort -real -index 0 [lmap box $macros { expr {[lindex $box 1] - $core_y1 < 1.0 ? $box : [continue]} }]]
set narrow {}
foreach west [lrange $south 0 end-1] east [lrange $south 1 end] {
  set x1 [expr {[lindex $west 2] + $macro_halo}]
  set x2 [expr {[lindex $east 0] - $macro_halo}]
  if {$x2 - $x1 <= 0.5 || $x2 - $x1 >= $spare_pitch} continue
  lappend narrow [list $x1 $core_y1 $x2 [expr {min([lindex $west 3], [lindex $east 3])}]]
}
set centres {}
foreach box $narrow {
  lassign $box x1 y1 x2 y2
  set count [expr {max(1, int(ceil(($y2 - $y1) / $spare_pitch)))}]
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [list [expr {($x1 + $x2) / 2}] [expr {$y1 + ($index + 0.5) * ($y2 - $y1) / $count}]]
  }
}
puts "spares: [llength $narrow] narrow regions between south macros, [llength $centres] clusters in them"
foreach box $narrow {
  puts [format "spares:   narrow region from (%.1f, %.1f) to (%.1f, %.1f)" {*}$box]
}

# Lay a grid over the rest of the core
# A point within reach of a macro or inside a narrow region moves to the
# nearest clear place, up to half a pitch away.
proc blocked {x y {avoid_narrow 1}} {
  global macros narrow macro_halo core_x1 core_y1 core_x2 core_y2
  set margin 2.0
  if {$x < $core_x1 + $margin || $x > $core_x2 - $margin || $y < $core_y1 + $margin || $y > $core_y2 - $margin} { return 1 }
  foreach box $macros {
    lassign $box x1 y1 x2 y2
    set reach [expr {$macro_halo + $margin}]
    if {$x > $x1 - $reach && $x < $x2 + $reach && $y > $y1 - $reach && $y < $y2 + $reach} { return 1 }
  }
  foreach box [expr {$avoid_narrow ? $narrow : {}}] {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 - $margin && $x < $x2 + $margin && $y < $y2 + $margin} { return 1 }
  }
  return 0
}
proc clear_point {x y {avoid_narrow 1}} {
  global spare_pitch
  if {![blocked $x $y $avoid_narrow]} { return [list $x $y] }
  for {set ring 1} {$ring * 0.5 <= $spare_pitch / 2} {incr ring} {
    set best {}
    set best_distance 1e30
    set reach [expr {$ring * 0.5}]
    for {set step -$ring} {$step <= $ring} {incr step} {
      set offset [expr {$step * 0.5}]
      foreach {dx dy} [list $offset -$reach $offset $reach -$reach $offset $reach $offset] {
        if {[blocked [expr {$x + $dx}] [expr {$y + $dy}] $avoid_narrow]} continue
        set distance [expr {hypot($dx, $dy)}]
        if {$distance < $best_distance} {
          set best [list [expr {$x + $dx}] [expr {$y + $dy}]]
          set best_distance $distance
        }
      }
    }
    if {[llength $best]} { return $best }
  }
  return {}
}
set columns_count [expr {int(ceil(($core_x2 - $core_x1) / $spare_pitch))}]
set rows_count [expr {int(ceil(($core_y2 - $core_y1) / $spare_pitch))}]
set step_x [expr {($core_x2 - $core_x1) / $columns_count}]
set step_y [expr {($core_y2 - $core_y1) / $rows_count}]
set gridded 0
set moved 0
for {set row 0} {$row < $rows_count} {incr row} {
  for {set column 0} {$column < $columns_count} {incr column} {
    set x [expr {$core_x1 + ($column + 0.5) * $step_x}]
    set y [expr {$core_y1 + ($row + 0.5) * $step_y}]
    set point [clear_point $x $y]
    if {![llength $point]} continue
    if {$point ne [list $x $y]} { incr moved }
    lappend centres $point
    incr gridded
  }
}
puts [format "spares: grid of %d by %d at %.1f by %.1f um, %d points, %d of them moved clear of macros" \
  $columns_count $rows_count $step_x $step_y $gridded $moved]

# Add a cluster at the cell farthest from any cluster until every cell is within reach
# Global placement still lets a few cells overlap a macro or its halo. Legalization moves them out, so they are
# left out here.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $units}]
  set over_macro 0
  foreach macro $macros {
    lassign $macro x1 y1 x2 y2
    if {$x > $x1 - $macro_halo && $x < $x2 + $macro_halo && $y > $y1 - $macro_halo && $y < $y2 + $macro_halo} { set over_macro 1 }
  }
  if {!$over_macro} { lappend cells [list $x $y] }
}
proc farthest_cell {} {
  global cells centres
  set worst 0.0
  set worst_cell {}
  foreach cell $cells {
    lassign $cell x y
    set nearest 1e30
    foreach centre $centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell $cell
    }
  }
  return [list $worst $worst_cell]
}
set added 0
while {1} {
  lassign [farthest_cell] worst cell
  if {$worst <= $spare_reach} break
  if {$added >= 20} { error "spares: 20 clusters added and a cell still lies [format %.1f $worst] um from any" }
  set point [clear_point {*}$cell 0]
  if {![llength $point]} {
    puts [format "spares: the cell at (%.1f, %.1f) stands in a gap between halos, left out" {*}$cell]
    set cells [lsearch -all -inline -not -exact $cells $cell]
    continue
  }
  lappend centres $point
  incr added
}
puts [format "spares: %d clusters added where cells lay beyond %.1f um, farthest cell now %.1f um from a cluster" \
  $added $spare_reach $worst]

# Number the clusters in each column from south-west to north-east
set clusters {}
foreach centre [lsort -real -index 0 [lsort -real -index 1 $centres]] {
  dict lappend clusters [column_at [lindex $centre 0]] $centre
}

# Find the nets that a spare flop joins
# Global placement has buffered the scan enable, so each cluster takes the
# enable net of the scan flop nearest to it.
set clock_nets [dict create clk [[$block findBTerm clk] getNet] pclk [[$block findBTerm pclk] getNet]]
set scan_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} { error "spares: [$inst getName] has no scan enable" }
  lassign [$inst getLocation] x y
  lappend scan_flops [list [expr {$x / $units}] [expr {$y / $units}] $net]
}
proc enable_net {x y} {
  global scan_flops
  set best_distance 1e30
  foreach flop $scan_flops {
    lassign $flop flop_x flop_y net
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc spare_master {cell} {
  global db spare_flavor
  set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavor]
  if {$master eq "NULL"} { error "spares: no master ${cell}_ASAP7_75t_$spare_flavor" }
  return $master
}

# Place one spare in its cluster's block of rows, west to east and then a row up
proc place_spare {name master centre} {
  global block units row_height site_width cursor
  set inst [odb::dbInst_create $block $master $name]
  set width [expr {[$master getWidth] / $units}]
  lassign $cursor x y start
  if {$x + $width > $start + 2.4} {
    set x $start
    set y [expr {$y + $row_height}]
  }
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  set cursor [list [expr {$x + $width}] $y $start]
  return $inst
}

# Build each cluster: gates and flops tied low through the cluster's tie cell
set listing [open $build/spares.tsv w]
puts $listing "name\tmaster\tcolumn\tcluster\ttype\tx\ty"
set counts {}
dict for {column members} $clusters {
  set cluster 0
  foreach centre $members {
    lassign $centre x y
    set prefix [format "spare_%s_%02d" $column $cluster]
    set start [expr {round(($x - 1.2 - $core_x1) / $site_width) * $site_width + $core_x1}]
    set cursor [list $start [expr {round(($y - 0.4 - $core_y1) / $row_height) * $row_height + $core_y1}] $start]

    set kinds [list tie 0 $spare_tie {*}$spare_gates flop 0 $spare_flop]
    if {$column eq "control"} { lappend kinds apbflop 0 $spare_flop }
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    foreach {type index cell} $kinds {
      set master [spare_master $cell]
      set name ${prefix}_${type}_$index
      set inst [place_spare $name $master $centre]
      switch $type {
        tie {
          [$inst findITerm L] connect $tie_net
        }
        flop - apbflop {
          [$inst findITerm D] connect $tie_net
          [$inst findITerm CLK] connect [dict get $clock_nets [expr {$type eq "flop" ? "clk" : "pclk"}]]
          [$inst findITerm SE] connect [enable_net $x $y]
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $tie_net }
          }
        }
      }
      $inst setDoNotTouch 1
      puts $listing [format "%s\t%s\t%s\t%d\t%s\t%.3f\t%.3f" $name [$master getName] $column $cluster $type $x $y]
      dict incr counts $type
    }
    $tie_net setDoNotTouch 1
    incr cluster
  }
  puts "spares: [llength $members] clusters in column $column"
}
close $listing

set total [tcl::mathop::+ {*}[dict values $counts]]
puts "spares: [dict size $clusters] columns, [llength $centres] clusters, $total cells:\
  [join [lmap {type count} $counts { string cat $type " " $count }] {, }]"
global_connect
check_supplies
save_stage spares
