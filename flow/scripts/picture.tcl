foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and pins over the supply straps, no signal wiring
set area {}
if { [info exists ::env(PICTURE_AREA)] } {
  set area [list -area $::env(PICTURE_AREA)]
}
save_image -width $::env(PICTURE_WIDTH) {*}$area \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/V1 false} \
  -display_option {Layers/V2 false} \
  -display_option {Layers/V3 false} \
  -display_option {Layers/V4 false} \
  -display_option {Layers/V5 false} \
  $::env(PICTURE_OUT)
