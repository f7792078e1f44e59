# scan enable
# low in functional use, so the flops take their functional data and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
