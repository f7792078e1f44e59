# test inputs
# test_mode and scan_en are low in functional use, so the clock muxes select the functional clocks, the resets
# act, the flops take their functional data and every clock gate follows its enable. the layout leaves both free,
# so that their nets are buffered and the scan paths between neighbouring flops get hold repair
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
