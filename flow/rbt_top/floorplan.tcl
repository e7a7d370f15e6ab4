# UTILIZATION
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr { [$core dx] * double([$core dy]) / ($dbu * $dbu) }]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
utl::info FLW 943 [format "floorplan: core %.0f um2, macros %.0f um2, cells %.0f um2, %.1f%% of the rest" \
  $core_area $macro_area $cell_area [expr { 100 * $cell_area / ($core_area - $macro_area) }]]

# SCAN
source $::env(RBT_ROOT)/flow/scan_swap.tcl
