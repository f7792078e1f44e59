# scan enable in the layout
# the flow reads this file in place of the functional hold of the test inputs, so that the enable gets a buffer
# tree and the scan paths between neighbouring flops get hold repair. one core period bounds the tree
set_input_delay -clock clk_core -max 0 [get_ports scan_en]
set_input_delay -clock clk_core -min 0 [get_ports scan_en]
