# eco 2 on the routed database of release 1.3: the dictionary store's rebase and value row count and the
# sequencer's count of transferred batches, incremental routing and the timing repair. every cell of the release
# stays where it is
set eco_started [clock seconds]
set_thread_count $::env(NUM_CORES)

# libraries and design
set slow_libraries $::env(SLOW_LIB_FILES)
set fast_libraries $::env(FAST_LIB_FILES)
foreach file [lsort -unique [concat $slow_libraries $fast_libraries]] {
  read_liberty $file
}
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]

# modes and corners, as in the hold stage of the release
set_mode func
set_mode shift
define_scene func_slow -mode func -liberty $slow_libraries
define_scene func_fast -mode func -liberty $fast_libraries
define_scene shift_slow -mode shift -liberty $slow_libraries
define_scene shift_fast -mode shift -liberty $fast_libraries
set scenes {func_slow func_fast shift_slow shift_fast}

set ::clock_tree_built 1
set_mode func
foreach file $::env(ECO_FUNC_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]

set_mode shift
foreach file $::env(ECO_SHIFT_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
set_false_path -hold -to [get_ports clk_quarter_out]

set_dont_use $::env(DONT_USE_CELLS)
source $::env(SET_RC_TCL)
define_process_corner -ext_model_index 0 X

proc worst_slacks {scenes stem} {
  set spef $::env(OBJECTS_DIR)/eco2_$stem.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  set slacks {}
  foreach scene $scenes {
    dict set slacks $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  return $slacks
}

# nets of an instance, supplies aside
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# the router takes up the wires of every net whose pins changed, and a net left without pins goes
proc take_up_wires {block names} {
  set rerouted 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  return $rerouted
}

proc lock_placed {block} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

set base_slacks [worst_slacks $scenes base]

# cells of the release, for the frozen figures
set release {}
foreach inst [$block getInsts] {
  dict set release [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# changed registers and their fan-in cones from the synthesized patched RTL, where the release lacks them: the
# rebase and value row count of the dictionary store and the finish count of the sequencer, with the new register
# of transfers that the count reads
set base_netlist $::env(OBJECTS_DIR)/eco2_base.v
write_verilog $base_netlist
set plan $::env(OBJECTS_DIR)/eco2_plan.txt
exec python3 $::env(ECO_CONES) --base $base_netlist --synthesized $::env(ECO_SYNTH_BASE) \
  --patched $::env(ECO_SYNTH_PATCHED) --lef {*}$::env(ECO_LEFS) --registers {*}$::env(ECO_REGISTERS) \
  --named-leaf {*}$::env(ECO_NAMED_CELLS) --prefix eco2_ --plan $plan --report $::env(REPORTS_DIR)/eco2_plan.rpt \
  >@ stdout 2>@ stderr

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set touched {}
set steps [open $plan]
set lines [split [read $steps] \n]
close $steps

# gates that the new logic leaves without a reader
set removed 0
foreach line $lines {
  lassign [split $line] step name
  if {$step ne "remove"} {
    continue
  }
  set inst [$block findInst $name]
  foreach net [signal_nets $inst] {
    lappend touched [$net getName]
  }
  odb::dbInst_destroy $inst
  incr removed
}

# new cells and their nets
set created {}
foreach line $lines {
  lassign [split $line] step name master
  if {$step ne "cell"} {
    continue
  }
  # a new register is the scan flop that the release's scan swap makes of it
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavor]} {
    set master SDFHx${drive}_ASAP7_75t_$flavor
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [db_name $name]]
  dict set created [$inst getName] $inst
}
foreach line $lines {
  lassign [split $line] step name pin net_name
  if {$step ne "connect" || $pin eq "CLK"} {
    continue
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL" && [string match eco2_* $net_name]} {
    set net [odb::dbNet_create $block $net_name]
  } elseif {$net eq "NULL"} {
    error "eco2: net $net_name of the release not found"
  }
  [[dict get $created [db_name $name]] findITerm $pin] connect $net
  lappend touched [$net getName]
}

# a new register takes its clock and test enable from the nets of a register beside it in the same domain, not
# from the root of the tree that the synthesized netlist names, and follows that register in its scan chain
set clock_like [$block findInst $::env(ECO_CLOCK_LIKE)]
if {$clock_like eq "NULL"} {
  error "eco2: register $::env(ECO_CLOCK_LIKE) not found"
}
set leaf_clock [[$clock_like findITerm CLK] getNet]
set test_enable [[$clock_like findITerm SE] getNet]

set chain_table $::env(RESULTS_DIR)/scan_chains.tsv
set stream [open $chain_table]
set rows [split [string trimright [read $stream] \n] \n]
close $stream
set like_row -1
for {set row 1} {$row < [llength $rows]} {incr row} {
  if {[string map {\\ {}} [lindex [split [lindex $rows $row] \t] 2]] eq $::env(ECO_CLOCK_LIKE)} {
    set like_row $row
  }
}
lassign [split [lindex $rows [expr {$like_row + 1}]] \t] chain position next_name kind
if {$like_row < 0 || $kind ne "flop" || $chain ne [lindex [split [lindex $rows $like_row] \t] 0]} {
  error "eco2: $::env(ECO_CLOCK_LIKE) is not followed by a flop of its chain"
}
set next_scan [[$block findInst [string map {\\ {}} $next_name]] findITerm SI]

dict for {name inst} $created {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    continue
  }
  $clock_pin connect $leaf_clock
  [$inst findITerm SE] connect $test_enable
  set chain_net [$next_scan getNet]
  [$inst findITerm SI] connect $chain_net
  $next_scan disconnect
  $next_scan connect [[$inst findITerm QN] getNet]
  lappend touched [$leaf_clock getName] [$test_enable getName] [$chain_net getName] [[[$inst findITerm QN] getNet] getName]
  puts "eco2: $name clocked from [$leaf_clock getName], in chain $chain ahead of [[$next_scan getInst] getName]"

  # the chain table takes the register after its neighbour, and the rest of the chain moves down one place
  set table [lrange $rows 0 $like_row]
  set domain [lindex [split [lindex $rows $like_row] \t] 4]
  lappend table [join [list $chain $position [string map {[ \\[ ] \\]} $name] flop $domain] \t]
  foreach line [lrange $rows [expr {$like_row + 1}] end] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq $chain} {
      lset fields 1 [expr {[lindex $fields 1] + 1}]
    }
    lappend table [join $fields \t]
  }
  set rows $table
}
set stream [open $chain_table w]
puts $stream [join $rows \n]
close $stream

# registers onto their new next state
foreach line $lines {
  lassign [split $line] step name pin net_name
  if {$step ne "register"} {
    continue
  }
  puts [format "  %-52s D %s" $name $net_name]
  set iterm [[$block findInst $name] findITerm $pin]
  lappend touched [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
}

# each new cell starts where the cells that drive it and read it stand
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} {
        continue
      }
      if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
        lappend found $cell
      }
    }
  }
  return $found
}

set position {}
foreach round {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16} {
  dict for {name inst} $created {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach cell [neighbours $inst] {
      set other [$cell getName]
      if {[dict exists $position $other]} {
        lassign [dict get $position $other] x y
      } elseif {[$cell getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
        lassign [$cell getLocation] x y
      } else {
        continue
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count} {
      dict set position [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}
dict for {name inst} $created {
  if {![dict exists $position [$inst getName]]} {
    error "eco2: no place found for $name"
  }
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "eco2: [dict size $created] cells added and $removed removed by the plan"

# only the new cells are placed, on free sites near where they started
set locked [lock_placed $block]
dict for {name inst} $created {
  $inst setPlacementStatus PLACED
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

foreach inst [$block getInsts] {
  if {![dict exists $release [$inst getName]]} {
    lappend touched {*}[lmap net [signal_nets $inst] {$net getName}]
  }
}
puts "eco2: wires of [take_up_wires $block $touched] nets taken up"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco2_route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(RESULTS_DIR)/eco2_1_route.odb

# setup of the new logic, then hold of the changed block as the release's hold stage repairs it
set routed_slacks [worst_slacks $scenes routed]
report_checks -path_delay max -scenes func_slow -group_path_count 10 -format end
report_checks -path_delay max -scenes func_slow -fields {fanout capacitance slew}
global_route -start_incremental
set before_repair {}
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set locked [lock_placed $block]
foreach inst $locked {
  if {![dict exists $release [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# the release's cells keep their place and size while the new logic is sized and buffered
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
# new loads slow the release's own paths, so the repair keeps the release's worst setup slack in hand
set setup_margin [expr {max(0.0, [lindex [dict get $base_slacks func_slow] 0])}]
repair_timing -setup -setup_margin $setup_margin -verbose
foreach inst $held {
  $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS) -verbose
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set touched {}
set hold_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_repair $name]} {
    incr hold_cells
  } elseif {[dict get $before_repair $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  lappend touched {*}[lmap net [signal_nets $inst] {$net getName}]
}
puts "eco2: timing repair added $hold_cells cells, wires of [take_up_wires $block $touched] nets taken up"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco2_repair_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

# filler cells and supply pins
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# frozen figures: cells of the release added, removed, resized and moved, fill aside
set counts [dict create added 0 removed 0 resized 0 moved 0 fill_removed 0 fill_added 0]
set now {}
foreach inst [$block getInsts] {
  dict set now [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc is_fill {master} {
  return [expr {[[[ord::get_db] findMaster $master] getType] eq "CORE_SPACER"}]
}
dict for {name cell} $release {
  set fill [is_fill [lindex $cell 0]]
  if {![dict exists $now $name]} {
    dict incr counts [expr {$fill ? "fill_removed" : "removed"}]
  } elseif {!$fill} {
    lassign [dict get $now $name] master location
    if {$master ne [lindex $cell 0]} {
      dict incr counts resized
    }
    if {$location ne [lindex $cell 1]} {
      dict incr counts moved
    }
  }
}
dict for {name cell} $now {
  if {![dict exists $release $name]} {
    dict incr counts [expr {[is_fill [lindex $cell 0]] ? "fill_added" : "added"}]
  }
}
dict for {figure value} $counts {
  puts [format "eco2: cells %-12s %6d" $figure $value]
}

# slack of each mode at each corner: the release, after the change and after the repair. every figure must be met
set final_slacks [worst_slacks $scenes final]
set failed {}
puts [format "%-10s %-6s %10s %10s %10s" scene check release routed repaired]
foreach scene $scenes {
  foreach check {setup hold} old [dict get $base_slacks $scene] mid [dict get $routed_slacks $scene] \
    new [dict get $final_slacks $scene] {
    set verdict ""
    if {$new < 0} {
      set verdict "  FAIL"
      lappend failed $scene/$check
    }
    puts [format "%-10s %-6s %10.2f %10.2f %10.2f%s" $scene $check $old $mid $new $verdict]
  }
}
foreach scene {func_slow func_fast shift_fast} {
  set path_delay [expr {$scene eq "func_slow" ? "max" : "min"}]
  report_checks -path_delay $path_delay -scenes $scene -group_path_count 10 -format end
}
puts [format "eco2: %d s" [expr {[clock seconds] - $eco_started}]]
if {[dict get $counts moved] || [dict get $counts resized]} {
  error "eco2: cells of the release moved or were resized"
}
if {[llength $failed]} {
  error "eco2: slack missed in [join $failed {, }]"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
