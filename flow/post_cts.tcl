# port budgets after the tree
# the constraints are read again with the tree built, so that the port delays count from each clock's mean
# arrival at its registers, and timing is repaired against them
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# pclk tree delay
# in shift mode scan_clk reaches every tree through its test mux, and the short pclk tree would then clock the
# register file well ahead of the core registers it talks to. a chain of buffers after the pclk mux brings the
# pclk tree's depth below its mux near that of the clk_core tree. this costs nothing in functional mode, where
# pclk is asynchronous and its port budgets count from its own mean arrival. a BUFx2 driving the next one takes
# about 26 ps at the slow corner, the first scene
set corner [lindex [lmap scene [sta::scenes] { $scene name }] 0]
set core_depth [expr {[mean_clock_arrival clk_core $corner] \
  - [get_property [get_pins u_clocks.u_core_mux.u_cell/Y] arrival_max_rise]}]
set pclk_depth [expr {[mean_clock_arrival pclk $corner] \
  - [get_property [get_pins u_clocks.u_pclk_mux.u_cell/Y] arrival_max_rise]}]
set stages [expr {max(0, min(20, round(($core_depth - $pclk_depth) / 26.0)))}]
set location [lmap value [[[ord::get_db_block] findInst u_clocks.u_pclk_mux.u_cell] getLocation] {
  ord::dbu_to_microns $value
}]
# the mux is held as drawn, so it is freed while the chain goes in
set mux [get_cells u_clocks.u_pclk_mux.u_cell]
unset_dont_touch $mux
for {set stage 0} {$stage < $stages} {incr stage} {
  set net [get_nets -of_objects [get_pins u_clocks.u_pclk_mux.u_cell/Y]]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name $net] -location $location \
    -buffer_name pclk_delay -net_name pclk_delay]
  set_dont_touch $buffer
}
set_dont_touch $mux
puts [format "post_cts: %d delay buffers after the pclk mux, for a pclk tree of %.1f ps against %.1f ps of clk_core" \
  $stages $pclk_depth $core_depth]

# the port delays follow the trees as they now stand
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
