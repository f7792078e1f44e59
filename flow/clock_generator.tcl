# clock generator placement
# the muxes, gates and root buffers of the three synchronous clocks and of pclk stand at the centroid of the
# flops, where the trees start. the global placer would pull them towards the scan_clk pin, which is only data
# to it, and every tree would then start off centre. detailed placement legalizes them beside that point
set block [ord::get_db_block]
set x_sum 0.0
set y_sum 0.0
set flops 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  lassign [$inst getLocation] x y
  set x_sum [expr {$x_sum + $x}]
  set y_sum [expr {$y_sum + $y}]
  incr flops
}
set centre_x [expr {round($x_sum / $flops)}]
set centre_y [expr {round($y_sum / $flops)}]

set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_clocks\.u_(core|half|quarter|pclk)_(mux\.u_cell|gate\.u_cell|buf)$} [$inst getName]]} continue
  $inst setLocation $centre_x $centre_y
  $inst setPlacementStatus PLACED
  incr moved
}
if {$moved != 8} {
  error "clock_generator: $moved cells of the clock generator found, not 8"
}
puts [format "clock_generator: 8 cells at %.2f %.2f um, the centroid of %d flops" \
  [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y] $flops]
