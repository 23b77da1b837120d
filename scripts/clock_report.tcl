# Clock arrival report

# Read the design at both corners
foreach name {STAGE_INPUT FLOW_SDC FLOW_BUILD FLOW_TOP} {
  if {![info exists ::env($name)]} {
    puts "clock_report: FAIL, $name is not set"
    exit 1
  }
}
if {![file readable $::env(STAGE_INPUT)]} {
  puts "clock_report: FAIL, no database $::env(STAGE_INPUT)"
  exit 1
}
source [file join [file dirname [info script]] .. flow common.tcl]
read_liberties {slow SS fast FF}
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Estimate or extract the wires
# A routed design is extracted, so that the figures are those of sign-off.
set parasitics placement
if {[info exists ::env(CLOCK_REPORT_PARASITICS)]} { set parasitics $::env(CLOCK_REPORT_PARASITICS) }
if {$parasitics eq "extract"} {
  set spef [file rootname $::env(STAGE_INPUT)]_clock_report.spef
  if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    puts "clock_report: no extraction ($message), wires by the global routes"
    set parasitics "global routes"
    estimate_parasitics -global_routing
  } else {
    write_spef $spef
    read_spef $spef
  }
} else {
  estimate_parasitics -placement
}
puts "clock_report: $::env(STAGE_INPUT), wires by $parasitics"

# Open the register table
set report_file ""
if {[info exists ::env(CLOCK_REPORT_FILE)]} {
  set report_file [open $::env(CLOCK_REPORT_FILE) w]
}
proc note {line} {
  puts $line
  if {$::report_file ne ""} { puts $::report_file $line }
}

# Read the rising-edge arrival at a pin, midway between early and late
proc arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  set pattern "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)"
  if {![regexp $pattern $text -> early late]} { return "" }
  return [expr {($early + $late) / 2.0}]
}

# Collect the clock pins of each clock's rising-edge registers
# Macros and clock gates are left out of the mean, as sign-off does.
set failures 0
set clock_ports {}
foreach clock [all_clocks] { lappend clock_ports {*}[lmap port [get_property $clock sources] { get_full_name $port }] }
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  if {![get_property $clock is_propagated]} {
    note "clock_report: FAIL, $name is not propagated"
    incr failures
    continue
  }
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} continue
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction==output"] {
      if {[get_property $output is_clock]} { set gate 1 }
    }
    if {!$gate} { lappend sinks $pin }
  }
  if {![llength $sinks]} {
    note "clock_report: FAIL, $name reaches no register"
    incr failures
    continue
  }

  # Find the registers on port paths
  # scan_en is left out: it reaches every scan flop and carries no budget.
  set inputs {}
  set outputs {}
  foreach port [all_inputs] {
    set port_name [get_full_name $port]
    if {$port_name ni $clock_ports && $port_name ne "scan_en"} { lappend inputs $port }
  }
  set outputs [all_outputs]
  set port_registers {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only] {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only] {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }

  # Hold each port register to the mean of all registers
  # The limit is 5% of the period, in whole picoseconds (44 ps for clk).
  set limit [expr {floor(0.05 * [get_property $clock period])}]
  foreach corner {slow fast} {
    set times {}
    foreach pin $sinks {
      set time [arrival $pin $name $corner]
      if {$time eq ""} {
        note "clock_report: FAIL, no $name arrival at [get_full_name $pin] at $corner"
        incr failures
        continue
      }
      dict set times [get_full_name [get_cells -of_objects $pin]] $time
    }
    if {![dict size $times]} continue
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    note [format "clock_report: %s %s registers %d, insertion mean %.1f ps, from %.1f to %.1f ps, skew %.1f ps" \
      $name $corner [llength $values] $mean $earliest $latest [expr {$latest - $earliest}]]

    set offsets {}
    foreach register [dict keys $port_registers] {
      if {![dict exists $times $register]} continue
      lappend offsets [list $register [expr {[dict get $times $register] - $mean}]]
    }
    set offsets [lsort -real -decreasing -index 1 [lmap entry $offsets { list [lindex $entry 0] [expr {abs([lindex $entry 1])}] [lindex $entry 1] }]]
    set worst 0.0
    foreach entry $offsets {
      lassign $entry register size offset
      set verdict ok
      if {$size > $limit} {
        set verdict FAIL
        incr failures
      }
      if {$size > $worst} { set worst $size }
      if {$report_file ne ""} { puts $report_file [format "  %-60s %8.1f ps  %s" $register $offset $verdict] }
      if {$verdict eq "FAIL"} { puts [format "clock_report:   %s %+.1f ps from the mean, over %.0f ps" $register $offset $limit] }
    }
    note [format "clock_report: %s %s port registers %d, largest offset %.1f ps, limit %.0f ps" \
      $name $corner [llength $offsets] $worst $limit]
    if {[llength $offsets]} {
      lassign [lindex $offsets 0] register size offset
      note [format "clock_report: %s %s farthest port register %s at %+.1f ps" $name $corner $register $offset]
    }

    # Show each macro clock pin against the same mean, against the registers
    # that drive its inputs or take its outputs, and its slew
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set inputs {}
      set outputs {}
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock]} continue
        if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
      }
      set neighbours {}
      if {[llength $inputs]} {
        foreach start [get_fanin -to $inputs -startpoints_only] {
          set register [get_full_name [get_cells -of_objects $start]]
          if {[dict exists $times $register]} { dict set neighbours $register [dict get $times $register] }
        }
      }
      if {[llength $outputs]} {
        foreach end [get_fanout -from $outputs -endpoints_only] {
          set register [get_full_name [get_cells -of_objects $end]]
          if {[dict exists $times $register]} { dict set neighbours $register [dict get $times $register] }
        }
      }
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_clock] || [get_property $pin direction] ne "input"} continue
        set time [arrival $pin $name $corner]
        if {$time eq ""} continue
        set line [format "clock_report: %s %s macro pin %s at %+.1f ps" $name $corner [get_full_name $pin] [expr {$time - $mean}]]
        if {[dict size $neighbours]} {
          set around [dict values $neighbours]
          set around_mean [expr {[tcl::mathop::+ {*}$around] / [llength $around]}]
          append line [format ", %+.1f ps from its %d registers (%+.1f to %+.1f)" [expr {$time - $around_mean}] [llength $around] \
            [expr {$time - [tcl::mathfunc::max {*}$around]}] [expr {$time - [tcl::mathfunc::min {*}$around]}]]
        }
        append line [format ", worst slew %.1f ps" [get_property $pin slew_max]]
        note $line
      }
    }
  }
}

if {$report_file ne ""} { close $report_file }
if {$failures} {
  puts "clock_report: FAIL, $failures findings"
  exit 1
}
puts "clock_report: PASS"
exit 0
