# unconstrained endpoints
# every endpoint of the functional mode must be timed, so placement stops here if one is not. the forwarded
# clock's port is a clock source
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}
set unconstrained {}
foreach line [split $setup_report \n] {
  set endpoint [string trim $line]
  if {$endpoint eq "" || [string match "Warning:*" $endpoint]} continue
  if {$endpoint in $clock_sources} continue
  lappend unconstrained $endpoint
}
if {[llength $unconstrained]} {
  error "[llength $unconstrained] endpoints are unconstrained, such as [lrange $unconstrained 0 9]"
}

# setup repair
# the electrical repair leaves small cells on long wires in the walker's hop and queue paths, which cost up to
# 140 ps at clk_core. sizing and buffering here, as after the tree, bring the placed timing within reach of
# the later stages
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
estimate_parasitics -placement

# placed layout for the sign-off command, the checks and the picture
write_def $::env(RESULTS_DIR)/3_4_place_resized.def

# timing at placement, after the electrical repair, by clock
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 1 -format end -digits 1 > $reports/3_4_place_resized_clocks.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/3_4_place_resized_paths.rpt
report_checks -path_delay max -group_path_count 300 -format end -digits 1 > $reports/3_4_place_resized_endpoints.rpt
report_checks -path_delay min -group_path_count 1 -format end -digits 1 > $reports/3_4_place_resized_hold.rpt
report_tns -digits 1 >> $reports/3_4_place_resized_clocks.rpt
report_wns -digits 1 >> $reports/3_4_place_resized_clocks.rpt
report_design_area >> $reports/3_4_place_resized_clocks.rpt

# netlist for the equivalence check, without the physical-only cells
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} $::env(RESULTS_DIR)/3_4_place_resized.v
