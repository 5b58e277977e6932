# hkc_top layout picture

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_BANK_VIEWS)/hkc_bank.lef
read_def $::env(PICTURE_DEF)

# draw cells, blocks and pins without the routing layers, fine enough to show single cells
set resolution 0.12
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Layers/* false} \
  -display_option {Instances/* true} \
  -display_option [list "Shape Types/Pins" true] \
  $::env(PICTURE_PNG)
