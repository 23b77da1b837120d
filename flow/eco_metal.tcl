# Metal-only ECO on the final layout

source [file join [file dirname [info script]] common.tcl]

set start [clock seconds]
set patch $::env(ECO_PATCH)
set listing $::env(ECO_SPARES)

# Read the final layout at both corners
read_clocked_stage
set_routing_layers -signal $signal_layers -clock M5-M7
set_route_adjustments
set block [ord::get_db_block]
set output [file rootname $::env(STAGE_OUTPUT)]

# Read the spare listing of the spare stage
set spares [dict create]
set handle [open $listing]
if {[gets $handle] ne "name\tmaster\tcolumn\tcluster\ttype\tx\ty"} { error "$listing: unexpected header" }
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 7} { error "$listing: unreadable line: $line" }
  dict set spares [lindex $fields 0] [lindex $fields 4]
}
close $handle
if {![dict size $spares]} { error "$listing lists no spares" }
puts "eco_metal: [dict size $spares] spares in $listing"

# Read the patch, and stop on the first line that is not understood
# A net is given by name, or as "net_of INSTANCE PIN" for the net on that pin
# in the layout as read. Every name is resolved before any change is made.
proc patch_error {number message} {
  error "$::patch:$number: $message"
}

proc patch_pin {number name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { patch_error $number "unknown instance $name" }
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    patch_error $number "$name is a [[$inst getMaster] getType] cell, not a logic cell"
  }
  if {[string match spare_* $name] && ![dict exists $::spares $name]} {
    patch_error $number "$name is not in the spare listing"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { patch_error $number "unknown pin $pin of $name ([[$inst getMaster] getName])" }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { patch_error $number "$name/$pin is a supply pin" }
  return $iterm
}

set taken [dict create]
set new_nets {}
set moves {}
set handle [open $patch]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
  switch -- [lindex $words 0] {
    "" {}
    spare {
      if {[llength $words] != 3} { patch_error $number "expected: spare NAME TYPE" }
      lassign $words -> name type
      if {![dict exists $spares $name]} { patch_error $number "$name is not in the spare listing" }
      if {[dict get $spares $name] ne $type} { patch_error $number "$name is a [dict get $spares $name], not a $type" }
      if {[dict exists $taken $name]} { patch_error $number "$name is taken twice" }
      if {[$block findInst $name] eq "NULL"} { patch_error $number "$name is not in the layout" }
      dict set taken $name 0
    }
    net {
      if {[llength $words] != 2} { patch_error $number "expected: net NAME" }
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL" || $name in $new_nets} { patch_error $number "net $name exists already" }
      lappend new_nets $name
    }
    connect {
      if {[llength $words] == 4} {
        lassign $words -> name pin target
        if {$target ni $new_nets} {
          set net [$block findNet $target]
          if {$net eq "NULL"} { patch_error $number "unknown net $target" }
          set target $net
        }
      } elseif {[llength $words] == 6 && [lindex $words 3] eq "net_of"} {
        lassign $words -> name pin -> source_name source_pin
        set target [[patch_pin $number $source_name $source_pin] getNet]
        if {$target eq "NULL"} { patch_error $number "$source_name/$source_pin is open" }
      } else {
        patch_error $number "expected: connect INSTANCE PIN NET, or connect INSTANCE PIN net_of INSTANCE PIN"
      }
      set iterm [patch_pin $number $name $pin]
      if {[dict exists $spares $name]} {
        if {![dict exists $taken $name]} { patch_error $number "$name is connected but not taken by a spare line" }
        dict incr taken $name
      }
      if {$target ni $new_nets && [$target getSigType] in {POWER GROUND}} {
        patch_error $number "[$target getName] is a supply net"
      }
      foreach move $moves {
        if {[lindex $move 0] eq $iterm} { patch_error $number "$name/$pin is connected twice" }
      }
      lappend moves [list $iterm $target "$name/$pin"]
    }
    default {
      patch_error $number "unknown statement [lindex $words 0]"
    }
  }
}
close $handle
dict for {name count} $taken {
  if {!$count} { error "$patch: $name is taken but never connected" }
}
if {![llength $moves]} { error "$patch makes no connection" }
puts "eco_metal: $patch takes [dict size $taken] spares, makes [llength $new_nets] nets and [llength $moves] connections"

# Time the layout as read
extract_wires eco_metal ${output}_before
report_stage_slack eco_metal "before"

# Record every cell as read, fill and taps too
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

# Reconnect the pins while the global router follows the changes
# The spares and their tie nets are dont_touch, which blocks any connection,
# so the mark is lifted for the change alone.
global_route -start_incremental
foreach name $new_nets {
  odb::dbNet_create $block $name
}
set touched [dict create]
set held {}
foreach move $moves {
  lassign $move iterm target label
  if {$target in $new_nets} { set target [$block findNet $target] }
  set inst [$iterm getInst]
  set old [$iterm getNet]
  foreach object [list $inst $old $target] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] $old
  }
  $iterm connect $target
  dict set touched [$target getName] $target
  puts "eco_metal:   $label from [expr {$old eq "NULL" ? "open" : [$old getName]}] to [$target getName]"
}
foreach object $held {
  $object setDoNotTouch 1
}

# Stop on a touched net with no driver or with several
dict for {name net} $touched {
  set drivers [llength [$net getBTerms]]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  if {$drivers != 1} { error "net $name has $drivers drivers after the change" }
  if {!$loads} { puts "eco_metal: net $name drives nothing after the change" }
}

# Route the touched nets again, and them alone
puts "eco_metal: [dict size $touched] nets touched: [join [lsort [dict keys $touched]] {, }]"
route_again $touched eco_metal

# Stop on any marker of the router's checker
set report $::env(REPORT_DIR)/eco_metal_drc.rpt
file delete -force $report
drt::check_drc -output_file $report
if {![file exists $report]} { error "the router's checker wrote no report" }
set markers [marker_count $report]
puts "eco_metal: $markers markers after routing"
if {$markers} { error "the router's checker finds $markers markers, see $report" }

# Stop if any cell was added, removed, moved, resized or turned
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $cells $name]} {
    puts "eco_metal: $name was added"
    incr changed
  } elseif {[dict get $cells $name] ne $now} {
    puts "eco_metal: $name changed from [dict get $cells $name] to $now"
    incr changed
  }
}
set count [llength [$block getInsts]]
if {$changed || $count != [dict size $cells]} {
  error "the cells changed: $changed added or changed, $count cells against [dict size $cells] read"
}
puts "eco_metal: the same $count cells in the same places, fill and taps too"

write_outputs $output
puts "eco_metal: wrote $output.odb, .def and .v"

# Time the changed layout, and the paths through each taken spare
extract_wires eco_metal $output
report_stage_slack eco_metal "after"
dict for {name count} $taken {
  lassign [cell_slack [get_cells $name]] setup hold
  puts [format "eco_metal: %s worst setup slack %.1f ps, hold slack %.1f ps" $name $setup $hold]
}

# Report the worst setup path at SS and hold path at FF through any taken spare
set spare_pins [get_pins -of_objects [get_cells [dict keys $taken]]]
set report $::env(REPORT_DIR)/eco_metal_spare_paths.rpt
report_checks -through $spare_pins -path_delay max -corner slow -format full_clock_expanded -digits 1 > $report
report_checks -through $spare_pins -path_delay min -corner fast -format full_clock_expanded -digits 1 >> $report
puts "eco_metal: worst paths through the taken spares in $report"
puts "eco_metal: done in [expr {[clock seconds] - $start}] s"
