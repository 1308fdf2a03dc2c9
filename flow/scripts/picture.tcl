foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set area {}
if { [info exists ::env(PICTURE_AREA)] } {
  set area [list -area $::env(PICTURE_AREA)]
}

# A placed level shows its cells and pins over the supply straps, and a routed one its signal and
# clock wiring as well.
set options {}
if { ![info exists ::env(PICTURE_ROUTED)] } {
  foreach option {{Nets/Signal false} {Nets/Clock false} {Layers/M1 false} {Layers/M2 false} \
    {Layers/V1 false} {Layers/V2 false} {Layers/V3 false} {Layers/V4 false} {Layers/V5 false}} {
    lappend options -display_option $option
  }
}
if { [info exists ::env(PICTURE_HIDE)] } {
  foreach layer $::env(PICTURE_HIDE) {
    lappend options -display_option [list Layers/$layer false]
  }
}
save_image -width $::env(PICTURE_WIDTH) {*}$area {*}$options $::env(PICTURE_OUT)
