# Hand-off views

source [file join [file dirname [info script]] common.tcl]

proc fail {message} {
  puts "handoff: FAIL, $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

set input [setting HANDOFF_INPUT]
set out [setting HANDOFF_DIR]
set step [setting HANDOFF_STEP]
if {![file readable $input]} { fail "no database $input" }
if {![file isdirectory $out]} { fail "no folder $out" }

# Check each pin group's edge, layer and order in the written abstract
# Pins are taken at the centre of their first shape, along x on the north and
# south edges and along y on the west and east edges.
proc check_abstract_pins {lef} {
  global pin_groups
  set handle [open $lef]
  set text [read $handle]
  close $handle
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} { fail "$lef has no SIZE" }

  set pin ""
  set layer ""
  set shapes {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
      set layer ""
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {$pin ne "" && ![dict exists $shapes $pin] && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      dict set shapes $pin [list $layer $x1 $y1 $x2 $y2]
    } elseif {$pin ne "" && [string trim $line] eq "END $pin"} {
      set pin ""
    }
  }

  set listed 0
  set tolerance 0.001
  foreach group $pin_groups {
    lassign $group edge low high group_layer ports
    set previous ""
    foreach port $ports {
      if {![dict exists $shapes $port]} { fail "$lef has no pin $port" }
      lassign [dict get $shapes $port] layer x1 y1 x2 y2
      if {$layer ne $group_layer} { fail "$port is on $layer, not $group_layer" }
      switch $edge {
        south { set on_edge [expr {$y1 <= $tolerance}]; set along [expr {($x1 + $x2) / 2.0}] }
        north { set on_edge [expr {$y2 >= $height - $tolerance}]; set along [expr {($x1 + $x2) / 2.0}] }
        west { set on_edge [expr {$x1 <= $tolerance}]; set along [expr {($y1 + $y2) / 2.0}] }
        east { set on_edge [expr {$x2 >= $width - $tolerance}]; set along [expr {($y1 + $y2) / 2.0}] }
      }
      if {!$on_edge} { fail "$port is not on the $edge edge ($x1 $y1 $x2 $y2)" }
      if {$previous ne "" && $along <= $previous} { fail "$port is out of order on the $edge edge" }
      set previous $along
      incr listed
    }
  }

  set signal_pins 0
  foreach name [dict keys $shapes] {
    if {$name ni {VDD VSS}} { incr signal_pins }
  }
  if {$signal_pins != $listed} { fail "$lef has $signal_pins signal pins, the pin groups list $listed" }
  puts "handoff: $listed pins in their groups' order on their edges and layers, die $width x $height um"
}

if {$step eq "views"} {

  # Read the routed design
  read_liberties
  read_db $input
  puts "handoff: read $input"

  # Write the abstract with the pins where they are placed
  set lef $out/$top.lef
  write_abstract_lef $lef
  puts "handoff: wrote $lef"
  check_abstract_pins $lef

  # Write the final netlist
  write_verilog $out/$top.v
  puts "handoff: wrote $out/$top.v"

} elseif {$step eq "model"} {
  set corner [setting HANDOFF_CORNER]
  set sdc [setting HANDOFF_SDC]
  if {![file readable $sdc]} { fail "no constraints $sdc" }
  set handle [open $sdc]
  set constraints [read $handle]
  close $handle
  if {[regexp -line {^\s*set_driving_cell} $constraints]} {
    fail "$sdc sets a driving cell, which the model would count into every arc"
  }

  # Read this corner's libraries alone
  # With a second corner loaded, every model takes the slow clock-to-output.
  foreach {tag vt} $vt_flavors {
    foreach file [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib] {
      if {![file readable $platform/lib/NLDM/asap7sc7p5t_$file]} { fail "no library asap7sc7p5t_$file" }
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
  }
  foreach macro $macro_masters { read_liberty $platform/lib/NLDM/$macro.lib }
  puts "handoff: read the $corner libraries"

  # Read the routed design and its constraints
  read_db $input
  puts "handoff: read $input"
  set ::clock_tree_built 1
  read_constraints $sdc
  source $platform/setRC.tcl
  set_propagated_clock [all_clocks]

  # Extract with the platform's rules
  # The rules hold one model, so every corner has the same wires.
  set spef $out/${top}_$corner.spef
  define_process_corner -ext_model_index 0 $corner
  if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    fail "extraction refused the layout: $message"
  }
  write_spef $spef
  read_spef $spef
  puts "handoff: wrote $spef"

  # Write the timing model
  set lib $out/${top}_$corner.lib
  write_timing_model -library_name ${top}_$corner -cell_name $top $lib
  puts "handoff: wrote $lib"
  puts [format "handoff: %s worst setup slack %.1f ps, hold slack %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

} elseif {$step eq "compare"} {

  # Read the first clock-to-output delay of every output pin of a model
  proc output_delays {lib} {
    if {![file readable $lib]} { fail "no model $lib" }
    set handle [open $lib]
    set pin ""
    set edge 0
    set table 0
    set delays {}
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
        set pin $name
        set edge 0
        set table 0
      } elseif {[regexp {timing_type\s*:\s*rising_edge} $line]} {
        set edge 1
      } elseif {$edge && [regexp {^\s*cell_rise} $line]} {
        set table 1
      } elseif {$table && ![dict exists $delays $pin] && [regexp {values\("([-0-9.]+)} $line -> value]} {
        dict set delays $pin $value
        set table 0
      }
    }
    close $handle
    return $delays
  }

  # Check that the fast model is faster on every output
  # A session with both corners loaded gives the fast model the slow delays.
  set slow [output_delays $out/${top}_SS.lib]
  set fast [output_delays $out/${top}_FF.lib]
  if {![dict size $slow]} { fail "${top}_SS.lib has no clock-to-output arc" }
  set compared 0
  foreach pin [dict keys $slow] {
    if {![dict exists $fast $pin]} { fail "${top}_FF.lib has no clock-to-output arc at $pin" }
    if {[dict get $fast $pin] >= [dict get $slow $pin]} {
      fail "$pin leaves the clock in [dict get $fast $pin] ps at FF and [dict get $slow $pin] ps at SS"
    }
    incr compared
  }
  set pin [lindex [dict keys $slow] 0]
  puts "handoff: FF clock-to-output below SS at all $compared outputs, $pin [dict get $fast $pin] against [dict get $slow $pin] ps"

} else {
  fail "unknown step $step"
}
