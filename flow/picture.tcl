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

# Show the cells and macros without the power grid over them
set width 3200
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
