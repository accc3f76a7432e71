# Picture of a stage's DEF

if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

# The supply grid would hide the cells.
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
