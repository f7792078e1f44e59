# macro zones
# positions follow the floorplan drawn for a core of 145 um by 182 um. channels scale with the core's width
# and the macros keep their size. every macro has its pins on its left edge (M4), so R0 faces its pins west
# and MY faces them east
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set scale [expr {$core_width / 145.0}]
set m4_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitchY]]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# the pins sit on M4 tracks, so each macro moves down onto that grid, or up where that would leave the core
proc put {inst x y orientation} {
  set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitchY]]
  set bottom [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
  set y [expr {$pitch * floor($y / $pitch + 1e-6)}]
  if {$y < $bottom} { set y [expr {$y + $pitch}] }
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set staging [macros_of fakeregfile_128x64]
set dictionary [macros_of fakeram_256x128]
set metadata [macros_of fakeram7_64x256]
set region [macros_of fakeram7_128x64]
if {[llength $staging] != 8 || [llength $dictionary] != 2 || [llength $metadata] != 1 || [llength $region] != 2} {
  error "expected 8 staging, 2 dictionary, 1 metadata and 2 region table macros"
}

# east strip
# two columns of four staging macros face each other across the channel of the staging and realign registers.
# the band along the east edge keeps the write channel registers and the m_axi_ pins
lassign [size_of [lindex $staging 0]] staging_width staging_height
set east_band [expr {15.0 * $scale}]
set staging_channel [expr {20.0 * $scale}]
set staging_base [expr {$m4_pitch * ceil($core_bottom / $m4_pitch - 1e-6)}]
set right_column [expr {$core_right - $east_band - $staging_width}]
set left_column [expr {$right_column - $staging_channel - $staging_width}]
foreach inst [lrange $staging 0 3] row {0 1 2 3} {
  put $inst $left_column [expr {$staging_base + $row * $staging_height}] MY
}
foreach inst [lrange $staging 4 7] row {0 1 2 3} {
  put $inst $right_column [expr {$staging_base + $row * $staging_height}] R0
}

# north row
# the dictionary macros stand on the north edge west of the staging strip and face each other across the
# dictionary store's channel. the eastern one turns its back to the staging strip
lassign [size_of [lindex $dictionary 0]] dictionary_width dictionary_height
set dictionary_channel [expr {20.0 * $scale}]
set back_gap [expr {3.0 * $scale}]
set dictionary_bottom [expr {$core_top - $dictionary_height}]
set dictionary_east [expr {$left_column - $back_gap - $dictionary_width}]
set dictionary_west [expr {$dictionary_east - $dictionary_channel - $dictionary_width}]
put [lindex $dictionary 0] $dictionary_west $dictionary_bottom MY
put [lindex $dictionary 1] $dictionary_east $dictionary_bottom R0

# west edge
# the metadata SRAM faces east into the walker. it stands at mid-height where its channel clears the
# dictionary row, else it moves down until its top is one channel below that row
lassign [size_of [lindex $metadata 0]] metadata_width metadata_height
set metadata_channel [expr {15.0 * $scale}]
set metadata_bottom [expr {$core_bottom + ($core_height - $metadata_height) / 2}]
if {$core_left + $metadata_width + $metadata_channel > $dictionary_west} {
  set metadata_bottom [expr {min($metadata_bottom, $dictionary_bottom - 8.0 * $scale - $metadata_height)}]
}
put [lindex $metadata 0] $core_left $metadata_bottom MY

# centre
# the region table pair faces the command builder between them, midway between the walker and the staging strip
lassign [size_of [lindex $region 0]] region_width region_height
set region_channel [expr {10.0 * $scale}]
set centre_left [expr {$core_left + $metadata_width + $metadata_channel}]
set centre [expr {($centre_left + $left_column) / 2}]
set region_bottom [expr {$core_bottom + 0.2 * $core_height}]
put [lindex $region 0] [expr {$centre - $region_channel / 2 - $region_width}] $region_bottom MY
put [lindex $region 1] [expr {$centre + $region_channel / 2}] $region_bottom R0
