# units: ps and fF

# clk_core
create_clock -name clk_core -period 888.889 [get_ports clk_core]

# clk_half and clk_quarter
# a clock gate on the clk_core port passes every second or fourth edge, so both divided clocks rise on clk_core
# rising edges and stay high for half a core period. each is defined on the buffer after its gate
create_generated_clock -name clk_half -source [get_ports clk_core] -edges {1 2 5} [get_pins u_clocks.u_half_buf/Y]
create_generated_clock -name clk_quarter -source [get_ports clk_core] -edges {1 2 9} [get_pins u_clocks.u_quarter_buf/Y]

# clk_quarter_out
# the forwarded clock leaves from a leaf of the clk_quarter tree, and the write master's budgets count from its pin
create_generated_clock -name clk_quarter_out -source [get_pins u_clocks.u_quarter_buf/Y] -master_clock clk_quarter \
  -divide_by 1 [get_ports clk_quarter_out]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]

# setup uncertainty
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -setup 50 [get_clocks clk_half]
set_clock_uncertainty -setup 100 [get_clocks {clk_quarter clk_quarter_out}]
set_clock_uncertainty -setup 300 [get_clocks pclk]

# a path between two clocks takes the larger value of the two, where the timer would take the capturing clock's
foreach {launch capture margin} {
  clk_core clk_half 50
  clk_core clk_quarter 100
  clk_core clk_quarter_out 100
  clk_half clk_quarter 100
  clk_half clk_quarter_out 100
  clk_quarter clk_quarter_out 100
  clk_core pclk 300
} {
  set_clock_uncertainty -setup $margin -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -setup $margin -from [get_clocks $capture] -to [get_clocks $launch]
}

# hold uncertainty
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_half clk_quarter clk_quarter_out pclk}]

# pclk crossings
# single bits cross between pclk and clk_core through two-flop synchronizers, and data through a request and
# acknowledge handshake that samples the bus two receiving edges after the request. one clk_core period bounds
# each such path, so the data settles before the synchronized request can arrive
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]

# the two clocks are asynchronous, so hold between them has no edge pair to check. the bounds above stay
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
