# Picture of a placed or routed design

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach {tag vt} $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Write the drawing of each column's units, coloured and named, to lay over the picture
set block [ord::get_db_block]
set die [$block getDieArea]
set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} { set resolution $::env(PICTURE_RESOLUTION) }
set scale [expr {1.0 / ($resolution * [$block getDefUnits])}]
if {[info exists ::env(PICTURE_UNITS)]} {
  set draw [open $::env(PICTURE_UNITS) w]
  set colours {"rgba(255,80,80,0.55)" "rgba(80,160,255,0.55)" "rgba(90,230,90,0.55)" "rgba(240,200,40,0.55)"}
  set index 0
  dict for {column units} $columns {
    puts $draw "fill [lindex $colours $index]"
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [lindex [split [$inst getName] .] 0] ni $units} continue
      set box [$inst getBBox]
      set x1 [expr {round(([$box xMin] - [$die xMin]) * $scale)}]
      set x2 [expr {round(([$box xMax] - [$die xMin]) * $scale)}]
      set y1 [expr {round(([$die yMax] - [$box yMax]) * $scale)}]
      set y2 [expr {round(([$die yMax] - [$box yMin]) * $scale)}]
      puts $draw "rectangle $x1,$y1 $x2,$y2"
      lappend xs $x1
      lappend ys $y1
    }

    # Name the column at its cells' median point
    set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    puts $draw "fill white"
    puts $draw "text $x,$y '[join $units {, }]'"
    incr index
  }

  # Ring each spare cluster
  set clusters {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_.+_\d+)_[a-z0-9]+_\d+$} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    dict lappend clusters $cluster [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  puts $draw "fill none"
  puts $draw "stroke rgb(255,255,0)"
  puts $draw "stroke-width 5"
  dict for {cluster points} $clusters {
    set xs [lmap {x y} $points { set x }]
    set ys [lmap {x y} $points { set y }]
    set x [expr {round(([tcl::mathop::+ {*}$xs] / [llength $xs] - [$die xMin]) * $scale)}]
    set y [expr {round(([$die yMax] - [tcl::mathop::+ {*}$ys] / [llength $ys]) * $scale)}]
    puts $draw "circle $x,$y [expr {$x + 22}],$y"
  }
  puts "picture: [dict size $clusters] spare clusters ringed"
  close $draw
}

# Show the cells and macros without the power grid over them
set dbu [expr {double([$block getDefUnits])}]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
if {[info exists ::env(PICTURE_AREA)]} {
  set handle [open $::env(PICTURE_AREA)]
  set area [regexp -all -inline {\S+} [read $handle]]
  close $handle
  if {[llength $area] != 4} { error "$::env(PICTURE_AREA): expected x1 y1 x2 y2" }
}
save_image -resolution $resolution -area $area -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
