# Standard-cell leakage at TT

# Read the typical libraries and the database
if {![info exists ::env(STAGE_INPUT)] || ![file readable $::env(STAGE_INPUT)]} {
  puts "leakage: FAIL, no database to read"
  exit 1
}
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] tt_libraries.tcl]
read_tt_libraries $vt_flavors
read_db $::env(STAGE_INPUT)

# Every standard cell needs its Liberty cell, or report_power would count it at no leakage
set unread {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  if {[get_lib_cells -quiet [$master getName]] eq ""} { dict incr unread [$master getName] }
}
if {[dict size $unread]} {
  puts "leakage: FAIL, [tcl::mathop::+ {*}[dict values $unread]] cells of [dict size $unread] masters have no Liberty cell,\
    such as [lindex [dict keys $unread] 0]"
  exit 1
}

# Sum the leakage of every group but the macros and pads
with_output_to_variable text { report_power -digits 6 }
set found {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s" $text -> internal switching leakage]} {
    puts "leakage: FAIL, no $group line in the power report"
    exit 1
  }
  if {![string is double -strict $leakage]} {
    puts "leakage: FAIL, unreadable $group leakage '$leakage'"
    exit 1
  }
  dict set found $group $leakage
}
set cells [expr {[dict get $found Total] - [dict get $found Macro] - [dict get $found Pad]}]
puts [format "leakage: standard cells %.4f mW, macros %.4f mW at TT" [expr {$cells * 1e3}] [expr {[dict get $found Macro] * 1e3}]]
if {$cells <= 0} {
  puts "leakage: FAIL, no standard-cell leakage found"
  exit 1
}

# Hold the figure to its ceiling where one is given
if {[info exists ::env(LEAKAGE_LIMIT_MW)] && $cells * 1e3 > $::env(LEAKAGE_LIMIT_MW)} {
  puts [format "leakage: FAIL, %.4f mW over %s mW" [expr {$cells * 1e3}] $::env(LEAKAGE_LIMIT_MW)]
  exit 1
}
puts [format "leakage: PASS, %.4f mW" [expr {$cells * 1e3}]]
exit 0
