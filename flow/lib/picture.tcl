# Layout picture of a stage

set block $::env(BLOCK)
set stage $::env(STAGE)
set platform_dir $::env(PLATFORM_DIR)
source flow/$block/setup.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def build/$block/$stage/$block.def

# Draw cells and macros without the power grid
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
set picture build/$block/$stage/$block.png
if {[info exists ::env(PICTURE_PNG)]} {
  set picture $::env(PICTURE_PNG)
}
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
