# OUTLINE
# The core holds the first synthesis's cells at 60%, 1.8 times as tall as it
# is wide, so that the long east edge faces the spine. Scan and repair add to
# that later.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr { [$core dx] / double($dbu) }]
set core_height [expr { [$core dy] / double($dbu) }]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}
utl::info FLW 921 [format "floorplan: core %.3f x %.3f um, aspect %.2f, cells %.0f um2, utilization %.1f%%" \
  $core_width $core_height [expr { $core_height / $core_width }] $cell_area \
  [expr { 100 * $cell_area / ($core_width * $core_height) }]]

# SCAN
source $::env(RBT_ROOT)/flow/scan_swap.tcl
