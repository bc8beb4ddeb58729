set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(FLOW_DIR)/$::env(FLOW_STAGE).def

# The rails, the straps and the vias would hide the rest, so they stay out with the instance names. A routed
# stage shows its M3 and M4 wires over the cells, a placed one its cells alone.
set hidden {Layers/M1 Layers/M2 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Layers/V1 Layers/V2 Layers/V3
  Layers/V4 Layers/V5 Layers/V6 Layers/V7 Layers/V8 "Misc/Instances/Names"}
if {![string match 6_* $::env(FLOW_STAGE)]} {
  lappend hidden Layers/M3 Layers/M4
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
set picture $::env(FLOW_DIR)/$::env(FLOW_STAGE).png
set resolution 0.25
if {[info exists ::env(PICTURE)]} {
  set picture $::env(PICTURE)
  set resolution 0.25
}
save_image -resolution $resolution {*}$options $picture
