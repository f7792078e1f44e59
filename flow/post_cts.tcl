# port budgets after the tree
# the constraints are read again with the tree built, so that the port delays count from each clock's mean
# arrival at its registers, and timing is repaired against them
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# pclk tree delay
# in shift mode scan_clk reaches every tree through its test mux, and the short pclk tree would then clock the
# register file about 300 ps ahead of the core registers it talks to. a chain of buffers at the root of the
# pclk tree brings its mean arrival near that of clk_core, which costs nothing in functional mode, where pclk is
# asynchronous and its port budgets count from its own mean arrival. a BUFx2 driving the next one takes
# about 26 ps at the slow corner
set corner [lindex [lmap scene [sta::scenes] { $scene name }] 0]
set core_arrival [mean_clock_arrival clk_core $corner]
set pclk_arrival [mean_clock_arrival pclk $corner]
set stages [expr {max(0, min(20, int(($core_arrival - $pclk_arrival) / 26.0)))}]
set location [lmap value [[[ord::get_db_block] findInst u_clocks.u_pclk_mux.u_cell] getLocation] {
  ord::dbu_to_microns $value
}]
for {set stage 0} {$stage < $stages} {incr stage} {
  set net [get_nets -of_objects [get_pins u_clocks.u_pclk_mux.u_cell/Y]]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name $net] -location $location \
    -buffer_name pclk_delay -net_name pclk_delay]
  set_dont_touch $buffer
}
puts [format "post_cts: %d delay buffers at the pclk root, for %.1f ps of pclk against %.1f ps of clk_core" \
  $stages $pclk_arrival $core_arrival]

# the port delays follow the trees as they now stand
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
