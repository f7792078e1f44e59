# units: ps and fF

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have only a typical view, so their delays take a wider derate at every corner
set macro_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64 */fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set pclk_edge [at_mean_arrival pclk]

# stream input, west, clk_core
set stream_in [get_ports -filter "direction == input" s_axis_*]
set stream_out [get_ports -filter "direction == output" s_axis_*]
set_input_delay {*}$core_edge -max 400 $stream_in
set_input_delay {*}$core_edge -min 0 $stream_in
set_output_delay {*}$core_edge -max 400 $stream_out
set_output_delay {*}$core_edge -min 0 $stream_out

# query engine, north, clk_core
set query_in [get_ports -filter "direction == input" qe_*]
set query_out [get_ports -filter "direction == output" qe_*]
set_input_delay {*}$core_edge -max 490 $query_in
set_input_delay {*}$core_edge -min 0 $query_in
set_output_delay {*}$core_edge -max 490 $query_out
set_output_delay {*}$core_edge -min 0 $query_out

# write master, east, clk_quarter_out at its pin
set write_in [get_ports -filter "direction == input" m_axi_*]
set write_out [get_ports -filter "direction == output" m_axi_*]
set_input_delay -clock clk_quarter_out -max 1600 $write_in
set_input_delay -clock clk_quarter_out -min 0 $write_in
set_output_delay -clock clk_quarter_out -max 1600 $write_out
set_output_delay -clock clk_quarter_out -min 0 $write_out

# registers, south, pclk
set apb_in [get_ports -filter "direction == input" apb_*]
set apb_out [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$pclk_edge -max 4000 $apb_in
set_input_delay {*}$pclk_edge -min 0 $apb_in
set_output_delay {*}$pclk_edge -max 4000 $apb_out
set_output_delay {*}$pclk_edge -min 0 $apb_out

# asynchronous resets
# both resets are asserted at any time and released through a synchronizer in every domain they reach. each
# starts at an edge of the clock it resets, so that every timer follows it, and its assertion must reach every
# synchronizer within one period of the fastest clock it resets, whatever the tree's latency
set_input_delay -clock clk_core 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay 888.889 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]

# assertion has no edge to hold against, and release is retimed by the synchronizers
set_false_path -hold -from [get_ports {rst_n presetn}]

# scan ports
# the chains are loaded and observed only in shift mode. here the scan inputs reach no register while scan_en
# is low, and the scan outputs follow functional flops that nothing outside samples. both are timed against
# clk_core with a budget of 100 ps outside the block, which keeps every port constrained
set_input_delay {*}$core_edge -max 100 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 100 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]
