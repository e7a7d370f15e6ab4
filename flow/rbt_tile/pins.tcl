# PINS
# Every signal pin is on the east edge, which faces the spine in the top, on
# M4 and M6. clk sits at mid-height, where the top's tree reaches the tile.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set middle [expr { ([$die yMin] + [$die yMax]) / 2.0 / $dbu }]
set_io_pin_constraint -pin_names clk -region right:[expr { $middle - 1.0 }]-[expr { $middle + 1.0 }]

set signals {}
foreach port [$block getBTerms] {
  if { [$port getSigType] eq "SIGNAL" && [$port getName] ne "clk" } {
    lappend signals [$port getName]
  }
}
set_io_pin_constraint -pin_names $signals -region right:*
