# hand-off views of the routed block
# each Liberty view is written in a session of its own with one corner loaded, because with several loaded the
# fast view would take the slow clock-to-output delays. the constraints carry no driving cell, which the model
# would otherwise count into every arc
read_db $::env(VIEW_ODB)
foreach file $::env(VIEW_LIBERTY) {
  read_liberty $file
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name ipcd_$::env(VIEW_CORNER) -cell_name ipcd $::env(VIEW_LIBERTY_OUT)

if {[info exists ::env(VIEW_LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF_OUT)
}
