# units: ps and fF

# scan shift mode
# test_mode turns every clock mux to scan_clk and holds the resets released, and scan_en shifts the chains
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have only a typical view, so their delays take a wider derate at every corner
set macro_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64 */fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# clk_core
# the clock gates of the divided clocks stay on the clk_core port ahead of its test mux, so the port keeps its
# clock while the chains shift
create_clock -name clk_core -period 888.889 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_clock_uncertainty -setup 300 -from [get_clocks scan_clk] -to [get_clocks clk_core]

# the phase registers shift on scan_clk and feed the enables of those gates, whose outputs no register uses in
# this mode. one clk_core period bounds that path, and hold between the two asynchronous clocks has no edge pair
# to check
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_core]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]

# scan ports
set_input_delay {*}$scan_edge -max 3000 [get_ports scan_in*]
set_input_delay {*}$scan_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_edge -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan_edge -min 0 [get_ports scan_out*]

# functional ports
# while the chains shift, the tester holds and samples every other port on scan_clk with the same budget.
# clk_quarter_out then carries scan_clk through the quarter clock mux and is sampled like any output
set held_in [get_ports -filter "direction == input" {s_axis_* qe_* m_axi_* apb_*}]
set sampled_out [get_ports -filter "direction == output" {s_axis_* qe_* m_axi_* apb_* clk_quarter_out}]
set_input_delay {*}$scan_edge -max 3000 $held_in
set_input_delay {*}$scan_edge -min 0 $held_in
set_output_delay {*}$scan_edge -max 3000 $sampled_out
set_output_delay {*}$scan_edge -min 0 $sampled_out

# asynchronous reset
# rst_n still reaches the stop synchronizer of the divided clocks, which now runs on scan_clk. bound and reason are those of
# the functional mode
set_input_delay -clock scan_clk 0 [get_ports rst_n]
set_max_delay 888.889 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
