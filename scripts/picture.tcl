set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram7_128x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# a placed layout is drawn as cells, a routed one as its signal and clock wires over the macros
set ::wires [expr {[info exists ::env(WIRES)] && $::env(WIRES)}]

# the viewer runs headless inside the session
gui::show {
  gui::fit
  if {$::wires} {
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  } else {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
  }
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 900 $::env(IMAGE)
} false
