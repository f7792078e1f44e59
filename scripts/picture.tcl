set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram7_128x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# macro labels by instance
proc macro_label {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {u_staging\.gen_ram\[(\d+)\]} $name -> index]} {
    return "staging $index"
  }
  foreach {pattern label} {
    *u_dictionary.u_values* {dictionary values}
    *u_dictionary.u_offsets* {dictionary offsets}
    *u_walker.u_ram* metadata
    *u_base_ram* {region base}
    *u_limits_ram* {region limits}
  } {
    if {[string match $pattern $name]} {
      return $label
    }
  }
  return $name
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# spare cells and revision ties of eco 1, and the new logic of eco 2, where the layout has them
set spares {}
set revision {}
set second {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    lappend spares $name
  } elseif {[string match *u_metal_revision* $name]} {
    lappend revision $inst
  } elseif {[string match eco2_* $name] || [string match *transfer_registered* $name]} {
    lappend second $name
  }
}

# macros over the placement density of the standard cells, without wires, fill or power. drawn one by one, the
# standard cells would make the picture over a megabyte
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_heatmap Placement GridX 5
  gui::set_heatmap Placement GridY 5
  gui::set_heatmap Placement Alpha 60

  foreach inst $macros {
    gui::highlight_inst [$inst getName] 0
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    gui::add_label $x $y [macro_label [$inst getName]] center white 14
  }

  foreach name $spares {
    gui::highlight_inst $name 1
  }
  foreach inst $revision {
    gui::highlight_inst [$inst getName] 2
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach name $second {
    gui::highlight_inst $name 3
    set box [[$block findInst $name] getBBox]
    set sum_x [expr {$sum_x + [$box xMin] / double($micron)}]
    set sum_y [expr {$sum_y + [$box yMin] / double($micron)}]
  }
  if {[llength $second]} {
    gui::add_label [expr {$sum_x / [llength $second] - 12}] [expr {$sum_y / [llength $second]}] "eco 2" center magenta 14
  }
  if {[llength $revision]} {
    set box [[lindex $revision 0] getBBox]
    gui::add_label [expr {[$box xMax] / double($micron) + 8}] [expr {[$box yMin] / double($micron)}] revision center yellow 14
  }

  gui::fit
  save_image -width 900 $::env(IMAGE)
} false
