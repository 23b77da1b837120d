# Threshold voltage mix

# Read the database
if {![info exists ::env(STAGE_INPUT)] || ![file readable $::env(STAGE_INPUT)]} {
  puts "vt_mix: FAIL, no database to read"
  exit 1
}
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "vt_mix: FAIL, $::env(STAGE_INPUT) holds no design"
  exit 1
}

# Count the standard cells by flavor
# Fill, decap and tap cells are left out, and so are the macros.
set counts [dict create RVT 0 LVT 0 SLVT 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock]} continue
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> tag]} {
    lappend unknown $name
    continue
  }
  dict incr counts [dict get {R RVT L LVT SL SLVT} $tag]
}
if {[llength $unknown]} {
  puts "vt_mix: FAIL, [llength $unknown] cells of no known flavor, such as [lindex $unknown 0]"
  exit 1
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "vt_mix: FAIL, no standard cells in $::env(STAGE_INPUT)"
  exit 1
}
set shares {}
foreach flavor {SLVT LVT RVT} {
  dict set shares $flavor [expr {100.0 * [dict get $counts $flavor] / $total}]
  puts [format "vt_mix: %-4s %6d cells, %5.1f%%" $flavor [dict get $counts $flavor] [dict get $shares $flavor]]
}

# Hold the shares to the limits
set slvt_limit 25.0
set rvt_floor 35.0
set failed 0
if {[dict get $shares SLVT] > $slvt_limit} {
  puts [format "vt_mix: FAIL, SLVT %.1f%% over %.0f%%" [dict get $shares SLVT] $slvt_limit]
  set failed 1
}
if {[dict get $shares RVT] < $rvt_floor} {
  puts [format "vt_mix: FAIL, RVT %.1f%% under %.0f%%" [dict get $shares RVT] $rvt_floor]
  set failed 1
}
if {$failed} { exit 1 }
puts [format "vt_mix: PASS, SLVT %.1f%%, RVT %.1f%% of %d cells" [dict get $shares SLVT] [dict get $shares RVT] $total]
exit 0
