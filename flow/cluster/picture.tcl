# the routed top with its signal and clock wires, so that the words' spans over the tiles show; supplies hidden
foreach lef $::env(FLOW_PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_PICTURE_DEF)
save_image -resolution 0.4 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_PICTURE)
