set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach lef [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/fakeregfile_128x64.lef
read_lef $platform/fakeregfile_64x64.lef
read_def $::env(IMAGE_DEF)

# cells and macros without the supply grid
set resolution 0.1
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
# signal wires can be left out, so that the cells, macros and clock wires show
set signals true
if {[info exists ::env(IMAGE_SIGNAL_NETS)]} {
  set signals $::env(IMAGE_SIGNAL_NETS)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option [list Nets/Signal $signals] \
  -display_option {{Misc/Scale bar} true} $::env(IMAGE_FILE)
