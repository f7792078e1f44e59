# scan flops
# every DFFHQN becomes the scan flop of the same drive and flavour, under its own name and on its own nets, with
# its test enable on scan_en. scan inputs stay open until the chains are stitched after placement. the reset
# synchronizer stages (DFFASRHQN) have no scan twin and stay off the chains
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavor]} continue
  set name [$inst getName]

  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  $inst rename ${name}_plain
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  foreach {pin net} $connections { [$scan findITerm $pin] connect $net }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan_swap: $swapped flops swapped"
if {$swapped == 0} {
  error "scan_swap: no flop to swap"
}
