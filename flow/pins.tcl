# pins by edge
# each interface sits on the edge that faces its logic. the north edge is shared by the sequencer (qe_batch_)
# above the staging strip and the dictionary store (qe_dict_) west of it
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set scale [expr {$die_width / 147.0}]
set strip_west [expr {$die_width - 52.0 * $scale}]

proc names {args} {
  set found {}
  foreach pattern $args {
    foreach port [get_ports $pattern] { lappend found [get_name $port] }
  }
  return $found
}

# stream input, west, below the metadata SRAM
set_io_pin_constraint -pin_names [names s_axis_*] -region [format "left:%.2f-%.2f" 4.0 [expr {0.45 * $die_height}]]

# query engine, north
set_io_pin_constraint -pin_names [names qe_batch_*] -region [format "top:%.2f-%.2f" $strip_west [expr {$die_width - 4.0}]]
set_io_pin_constraint -pin_names [names qe_dict_*] -region [format "top:%.2f-%.2f" [expr {$strip_west - 60.0 * $scale}] $strip_west]

# write master, east, beside the staging strip
set_io_pin_constraint -pin_names [names m_axi_* clk_quarter_out] -region [format "right:%.2f-%.2f" 4.0 [expr {0.75 * $die_height}]]

# registers, test and resets, south
set_io_pin_constraint -pin_names [names apb_* scan_* test_mode rst_n presetn pclk] -region [format "bottom:%.2f-%.2f" 12.0 [expr {$die_width - 12.0}]]

# clk_core at the south-west corner
place_pin -pin_name clk_core -layer M5 -location {6.0 0.0} -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0
