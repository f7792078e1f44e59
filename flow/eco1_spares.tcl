# spare cells for metal-only fixes
set started [clock seconds]
set_thread_count $::env(NUM_CORES)

# the stage sources this script on its open database; alone it reads and writes one
if {[info exists ::env(ECO_SPARES_IN)]} {
  read_db $::env(ECO_SPARES_IN)
}
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
remove_fillers

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "eco1_spares: the input already holds spare cells ([$inst getName])"
  }
}

# spare mix
# the kit has no mux cell, so an AO22 stands in for the two-input mux, with inv_select inverting the select
# for one of its AND pairs
set mix {
  inv INVx1 inv_select INVx1 buf BUFx2 nand2 NAND2x1 nand3 NAND3x1 nor2 NOR2x1 nor3 NOR3x1
  aoi21 AOI21x1 oai21 OAI21x1 aoi22 AOI22x1 mux AO22x1
}
set tie_cell TIELOx1
set tie_fanout 10

set masters {}
foreach {kind cell} [concat $mix [list tie $tie_cell]] {
  set master [$db findMaster ${cell}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "eco1_spares: no cell ${cell}_ASAP7_75t_R in the libraries"
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern [$master getName]]} {
      error "eco1_spares: [$master getName] is barred by $pattern"
    }
  }
  dict set masters $kind $master
}

# logic cells by unit
# the combinational cells carry no hierarchy in their names, so the units are located by their registers
set control_units {(?x)
  ^u_scatter\.u_builder\. | ^u_walker\.(?!g_extractor|u_queue\.)
  | ^u_sequencer\. | ^u_slot_table\. | ^u_registers\.
}
set data_registers {(?x)
  ^u_scatter\.u_staging\.(line_a|line_b|word_data)\\\[
  | ^u_scatter\.u_realigner\.(out|skid)_(data|side)\\\[
  | ^u_framer\.(held|entry_data|entry_keep|md_data|body_word)\\\[
  | ^u_dictionary\.(line_data|op_data|qe_dict_rsp_data)\\\[
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set logic_cells 0
set control {}
set data {}
set macros {}
set existing {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  dict set existing $name [list [$master getName] [$inst getLocation] [$inst getOrient]]
  if {[$master isBlock]} {
    lappend macros [$inst getBBox]
    continue
  }
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  incr logic_cells
  if {[regexp $control_units $name]} {
    lappend control [center [$inst getBBox]]
  } elseif {[regexp $data_registers $name]} {
    lappend data [center [$inst getBBox]]
  }
}
puts [format "eco1_spares: %d logic cells, %d of them control and %d data path cells located by name" \
  $logic_cells [llength $control] [llength $data]]

# core, rows and keep-out boxes
# targets stay three rows inside the core's top and bottom and clear of every macro by its row halo and a
# margin, so that the legalizer finds sites near them without reaching into the edge rows
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $micron)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $micron)}]
set margin [expr {2 * $micron}]
set keep_out {}
foreach box $macros {
  lappend keep_out [list [expr {[$box xMin] - $halo_x - $margin}] [expr {[$box yMin] - $halo_y - $margin}] \
    [expr {[$box xMax] + $halo_x + $margin}] [expr {[$box yMax] + $halo_y + $margin}]]
}
set left [expr {[$core xMin] + $margin}]
set right [expr {[$core xMax] - $margin}]
set bottom [expr {[$core yMin] + 3 * $row_height}]
set top [expr {[$core yMax] - 4 * $row_height}]

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}
}

# moves a target to the nearest side of any keep-out box it falls in, then into the core
proc settle {x y} {
  global keep_out left right bottom top
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $keep_out {
      if {[inside $x $y $box]} {
        lassign $box x0 y0 x1 y1
        set sides [lsort -real -index 0 [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
          [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]]
        lassign [lindex $sides 0] distance x y
        set moved 1
      }
    }
    set x [expr {min(max($x, $left), $right)}]
    set y [expr {min(max($y, $bottom), $top)}]
    if {!$moved} {
      break
    }
  }
  list $x $y
}

# control clusters
# the control cells are cut in halves along the longer side until each part holds about
# control_cells_per_cluster of them, and each part gets a cluster at its centroid
set control_cells_per_cluster 96

proc bisect {points count} {
  if {$count <= 1} {
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    return [list [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set lower [expr {$count / 2}]
  set cut [expr {round([llength $points] * double($lower) / $count)}]
  concat [bisect [lrange $points 0 $cut-1] $lower] [bisect [lrange $points $cut end] [expr {$count - $lower}]]
}

set targets {}
set bisected [expr {max(1, round([llength $control] / double($control_cells_per_cluster)))}]
foreach point [bisect $control $bisected] {
  lappend targets [settle {*}$point]
}

proc nearest {point centers} {
  lassign $point x y
  set best Inf
  foreach center $centers {
    set best [expr {min($best, hypot($x - [lindex $center 0], $y - [lindex $center 1]))}]
  }
  return $best
}

# a control cell still farther than control_reach from every cluster gets one of its own, farthest first
set control_reach [expr {10 * $micron}]
set distances [lmap point $control {nearest $point $targets}]
while {[set farthest [tcl::mathfunc::max {*}$distances]] > $control_reach} {
  set target [settle {*}[lindex $control [lsearch -exact -real $distances $farthest]]]
  lappend targets $target
  set distances [lmap point $control distance $distances {expr {min($distance, [nearest $point [list $target]])}}]
}
set control_count [llength $targets]

# background clusters
# a square grid covers the rest of the core, data paths included. a grid point is dropped where a control
# cluster lies within half a pitch or where it falls in a keep-out box
set grid_pitch [expr {20 * $micron}]
set background_count 0
for {set y [expr {[$core yMin] + $grid_pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $grid_pitch}]} {
  for {set x [expr {[$core xMin] + $grid_pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $grid_pitch}]} {
    set blocked 0
    foreach box $keep_out {
      if {[inside $x $y $box]} {
        set blocked 1
      }
    }
    foreach target [lrange $targets 0 $control_count-1] {
      lassign $target target_x target_y
      if {hypot($x - $target_x, $y - $target_y) < $grid_pitch / 2} {
        set blocked 1
      }
    }
    if {!$blocked} {
      lappend targets [settle $x $y]
      incr background_count
    }
  }
}

# cluster cells and ties
# each cluster lies in one row at its target, and its inputs are shared out over ties of its own, at most
# tie_fanout each. the negative test names one input in ECO_SPARES_OPEN_PIN, which is then left open
set open_pin [expr {[info exists ::env(ECO_SPARES_OPEN_PIN)] ? $::env(ECO_SPARES_OPEN_PIN) : ""}]

proc add_cluster {index x y} {
  global block masters mix tie_fanout site_width row_height core open_pin
  set prefix [format spare_%03d $index]
  set cells {}
  set inputs {}
  foreach {kind cell} $mix {
    set inst [odb::dbInst_create $block [dict get $masters $kind] ${prefix}_$kind]
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  for {set first 0; set tie 0} {$first < [llength $inputs]} {incr first $tie_fanout; incr tie} {
    set inst [odb::dbInst_create $block [dict get $masters tie] ${prefix}_tie$tie]
    lappend cells $inst
    set net [odb::dbNet_create $block ${prefix}_low$tie]
    [$inst findITerm L] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
      if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ne $open_pin} {
        $iterm connect $net
      }
    }
  }

  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set row_y [expr {[$core yMin] + int(($y - [$core yMin]) / $row_height) * $row_height}]
  set cell_x [expr {max([$core xMin], min($x - $width / 2.0, [$core xMax] - $width))}]
  set cell_x [expr {[$core xMin] + int(($cell_x - [$core xMin]) / $site_width) * $site_width}]
  foreach inst $cells {
    $inst setLocation $cell_x $row_y
    $inst setPlacementStatus PLACED
    incr cell_x [[$inst getMaster] getWidth]
  }
  return $cells
}

set spares {}
set index 0
foreach target $targets {
  lappend spares {*}[add_cluster $index {*}$target]
  incr index
}

# legalization of the spares alone
# blockages over the bottom and top rows keep the spares off the core's edge while the legalizer runs
set row_bottom [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set row_top [tcl::mathfunc::max {*}[lmap row [$block getRows] {[$row getBBox] yMax}]]
set edge_blockages [list \
  [odb::dbBlockage_create $block [$core xMin] $row_bottom [$core xMax] [expr {$row_bottom + $row_height}]] \
  [odb::dbBlockage_create $block [$core xMin] [expr {$row_top - $row_height}] [$core xMax] $row_top]]

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach blockage $edge_blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose

set kept 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $existing $name]} {
    incr kept
    if {[dict get $existing $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
  }
}
if {$moved || $kept != [dict size $existing]} {
  error "eco1_spares: [expr {[dict size $existing] - $kept}] existing cells removed, $moved moved or resized"
}

set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
global_connect

# report
set counts {}
set clusters {}
foreach inst $spares {
  dict incr counts [[$inst getMaster] getName]
  regexp {^spare_\d+} [$inst getName] prefix
  dict lappend clusters $prefix $inst
}
set ties [dict get $counts [[dict get $masters tie] getName]]
set gates [expr {[llength $spares] - $ties}]
puts [format "%-22s %6s" cell count]
dict for {cell count} $counts {
  puts [format "%-22s %6d" $cell $count]
}
puts [format "eco1_spares: %d spare gates and %d ties in %d clusters" $gates $ties [dict size $clusters]]
puts [format "eco1_spares: %d clusters at control cells, %d by bisection and %d for the reach, and %d on the grid" \
  $control_count $bisected [expr {$control_count - $bisected}] $background_count]
puts [format "eco1_spares: spare gates %.2f%% of the %d logic cells, with ties %.2f%%" \
  [expr {100.0 * $gates / $logic_cells}] $logic_cells [expr {100.0 * [llength $spares] / $logic_cells}]]

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set centers {}
set extents {}
dict for {prefix cells} $clusters {
  set points [lmap inst $cells {center [$inst getBBox]}]
  set middle [lindex [bisect $points 1] 0]
  lappend centers $middle
  lappend extents [tcl::mathfunc::max {*}[lmap point $points {nearest $point [list $middle]}]]
}
puts [format "eco1_spares: cells of a cluster within %.2f um of its center, %.2f um on average" \
  [expr {[tcl::mathfunc::max {*}$extents] / $micron}] [expr {[mean $extents] / $micron}]]

foreach {label points} [list control $control "data path" $data] {
  set distances [lmap point $points {nearest $point $centers}]
  puts [format "eco1_spares: %s cells to the nearest cluster: largest %.2f um, mean %.2f um" $label \
    [expr {[tcl::mathfunc::max {*}$distances] / $micron}] [expr {[mean $distances] / $micron}]]
}

set in_halo 0
set in_edge_rows 0
foreach inst $spares {
  set box [$inst getBBox]
  foreach macro $macros {
    if {[$box xMax] > [$macro xMin] - $halo_x && [$box xMin] < [$macro xMax] + $halo_x &&
        [$box yMax] > [$macro yMin] - $halo_y && [$box yMin] < [$macro yMax] + $halo_y} {
      incr in_halo
    }
  }
  if {[$box yMin] < $row_bottom + $row_height || [$box yMax] > $row_top - $row_height} {
    incr in_edge_rows
  }
}
puts "eco1_spares: $in_halo spare cells in a macro halo, $in_edge_rows in the core's edge rows"
puts [format "eco1_spares: %d s" [expr {[clock seconds] - $started}]]

# checks
set failures {}
foreach inst $spares {
  set name [$inst getName]
  regexp {^spare_\d+} $name prefix
  if {![$inst isPlaced]} {
    lappend failures "$name is not placed"
  }
  if {![$inst isDoNotTouch]} {
    lappend failures "$name is not dont_touch"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin $name/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend failures "$pin is not connected"
      continue
    }
    set drivers {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        lappend drivers [[$candidate getInst] getName]
      }
    }
    if {[llength $drivers] != 1 || ![string match ${prefix}_tie* [lindex $drivers 0]]} {
      lappend failures "$pin is on [$net getName], which no tie of its own cluster drives"
    }
  }
  if {[[$inst getMaster] getType] eq "CORE_TIELOW"} {
    set loads [expr {[llength [[[$inst findITerm L] getNet] getITerms]] - 1}]
    if {$loads > $tie_fanout} {
      lappend failures "$name drives $loads inputs"
    }
  }
}
foreach failure $failures {
  puts "eco1_spares: $failure"
}
if {[llength $failures]} {
  error "eco1_spares: [llength $failures] faults in the spare cells"
}

if {[info exists ::env(ECO_SPARES_OUT)]} {
  write_db $::env(ECO_SPARES_OUT)
}
