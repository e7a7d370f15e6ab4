# PINS
# Dispatch, leaf and tmax ports on the north edge, fill and miss on the south
# edge. clk, reset and scan enter on the west edge in the channel between tile
# rows 1 and 2, with clk at mid-height, so that they reach the spine between
# the tiles.
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

proc ports { block patterns } {
  set names {}
  foreach port [$block getBTerms] {
    if { [$port getSigType] ne "SIGNAL" } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern [$port getName]] } {
        lappend names [$port getName]
        break
      }
    }
  }
  return $names
}

set west_tiles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "rbt_tile" && [$inst getOrient] eq "R0" } {
    lappend west_tiles [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
if { [llength $west_tiles] != 4 } {
  utl::error FLW 961 "pins: [llength $west_tiles] tiles in the west column, 4 planned"
}
set west_tiles [lsort -integer -decreasing -index 0 $west_tiles]
set channel_top [expr { [lindex $west_tiles 1 0] / $dbu }]
set channel_bottom [expr { [lindex $west_tiles 2 1] / $dbu }]

set die [$block getDieArea]
set middle [expr { ([$die yMin] + [$die yMax]) / 2.0 / $dbu }]
set_io_pin_constraint -pin_names clk -region left:[expr { $middle - 0.5 }]-[expr { $middle + 0.5 }]
set_io_pin_constraint -pin_names [ports $block {rst_n scan_*}] \
  -region left:[expr { $channel_bottom + 0.5 }]-[expr { $channel_top - 0.5 }]
set_io_pin_constraint -pin_names [ports $block {ray_* leaf_* tmax_*}] -region top:*
set_io_pin_constraint -pin_names [ports $block {fill_* miss_*}] -region bottom:*
