lassign $argv out file_list
set sdc_files [lrange $argv 2 end]
file mkdir $out
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

# libraries at the slow corner
# standard cells come first because the first file sets the units (ps, fF), the macros' typical views last
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set libs {}
foreach flavor {L R SL} {
  foreach group {AO_ INVBUF_ OA_ SIMPLE_} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}${flavor}VT_SS_nldm_*.lib.gz]
  }
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_220123.lib
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram7_128x64 fakeram_256x128} {
  lappend libs $lib_dir/$macro.lib
}
read_liberty {*}$libs

# cells kept out of mapping
# DFFHQx4 has no scan twin, so every inferred flop is a DFFHQN that the scan swap can replace. scan flops, clock
# gates and latches appear only where the RTL instantiates them. DFFASRHQN stays free for the reset
# synchronizers, the only flops with an asynchronous clear
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# sources
set files {}
set list [open $file_list]
foreach line [split [read $list] \n] {
  set line [string trim [regsub {//.*|#.*} $line {}]]
  if {$line ne ""} { lappend files $line }
}
close $list
read_rtl -top ipcd {*}$files

# the walker's buffer queues are register arrays of a few thousand bits by design
set_memory_limit 16384

# registers keep their names and polarity for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach sdc $sdc_files {
  read_sdc -read_dir /opt/signoff $sdc
}

# every constant output gets a tie cell of its own, so that no two ports share a net
set_tie_cells -per_port

# the clock cells that the RTL instantiates stay as written, clock gates that are always open included
set_dont_touch [get_cells -hierarchical {*.u_cell *.u_half_buf *.u_quarter_buf *.u_quarter_out_buf}]

synthesize -stages $out/stages
report_results
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_cell_usage > $out/cells.txt
write_netlist $out/ipcd.v
