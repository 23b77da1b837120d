# Scan chains, stitched by location

source [file join [file dirname [info script]] common.tcl]

load_stage spares
hold_spare_flops 0

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sort the scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni [lsort -unique $scan_clocks]} { error "[$inst getName] is clocked by '$clock'" }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}
dict for {clock members} $flops {
  puts "flow: [llength $members] scan flops on $clock"
}

# Order flops in a snake over bands of the given height, west to east in even bands
proc snake {members band} {
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set sorted [lsort -integer -index 1 $keyed]
  return [lmap entry [lsort -integer -index 0 $sorted] { lindex $entry 2 }]
}

# Split each clock's flops into its chains: vertical strips of equal count, each ordered as a snake
set band [expr {round($scan_band * $dbu)}]
set chains {}
foreach clock [lsort -unique $scan_clocks] {
  set indexes {}
  for {set chain 0} {$chain < [llength $scan_clocks]} {incr chain} {
    if {[lindex $scan_clocks $chain] eq $clock} { lappend indexes $chain }
  }
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set count [llength $members]
  set parts [llength $indexes]
  set start 0
  set part 0
  foreach chain $indexes {
    set end [expr {($count * ($part + 1)) / $parts}]
    dict set chains $chain [snake [lrange $members $start [expr {$end - 1}]] $band]
    set start $end
    incr part
  }
}

# Keep a synchronizer's first stage off the end of a chain: its output may feed the second stage alone
dict for {chain order} $chains {
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match $synchronizer_first_stage [[lindex $order $last] getName]]} {
    set order [lreplace $order $last-1 $last [lindex $order $last] [lindex $order $last-1]]
    incr last -1
  }
  if {[string match $synchronizer_first_stage [[lindex $order end] getName]]} { error "chain $chain ends on a synchronizer" }
  dict set chains $chain $order
}

# Buffer each scan input at its pin and take it to the first flop of its chain
set buffer [$db findMaster $scan_buffer]
set report [open $build/scan_chains.txt w]
puts $report "chain\tclock\tlength\toutput\tfirst\tlast"
dict for {chain order} [lsort -stride 2 -integer -index 0 $chains] {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set input [$port getNet]
  foreach iterm [$input getITerms] { $iterm disconnect }
  set inst [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  $inst setLocation [expr {min(max([$pin xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - [[$inst getMaster] getWidth])}] \
    [expr {min(max([$pin yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - [[$inst getMaster] getHeight])}]
  $inst setPlacementStatus PLACED

  # Link each flop's scan input to the output of the one before it
  foreach flop $order {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_out"]
      [$flop findITerm QN] connect $net
    }
  }

  # Drive the scan output's port buffer from the last flop, dropping the tie that held it
  set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { error "scan_out\[$chain\] has no port buffer" }
  set tied [[$driver findITerm A] getNet]
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $net
  set readers 0
  foreach iterm [$tied getITerms] {
    if {[$iterm isInputSignal]} { incr readers }
  }
  if {!$readers} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
    }
    odb::dbNet_destroy $tied
  }

  set length [llength $order]
  puts $report "$chain\t[lindex $scan_clocks $chain]\t$length\t[expr {$length % 2 ? "inverted" : "true"}]\t[[lindex $order 0] getName]\t[[lindex $order end] getName]"
  puts "flow: chain $chain on [lindex $scan_clocks $chain], $length flops"
}
close $report

# Every scan flop must now sit on a chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "[$inst getName] is on no chain"
  }
}
hold_spare_flops 1

# Draw the port chains that the settings name toward their pins, now that the chains are stitched by location
pull_port_chains
global_connect
save_stage scan_stitch
