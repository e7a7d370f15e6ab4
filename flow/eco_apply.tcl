# SWAPS ON A ROUTED LEVEL
# A twin differs from its cell only in the threshold-voltage implant layers,
# with the same pins, so the routing stays as it is.
source $::env(RBT_ROOT)/flow/eco_load.tcl

set block [ord::get_db_block]
set list [open $::env(RESULTS_DIR)/6_0_swaps.txt]
set count 0
foreach line [split [string trim [read $list]] \n] {
  lassign $line name master
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  incr count
}
close $list
utl::info FLW 995 "eco: $count cells swapped in the routed database"
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/$::env(RBT_ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
