# SWAPS ON THE ROUTED TILE
# A twin differs from its cell only in the threshold-voltage implant layers,
# with the same pins, so the routing stays as it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RBT_ECO_ODB) $::env(RBT_ECO_SDC)

set ::clock_tree_built 1
read_sdc $::env(RBT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/[file rootname $::env(RBT_ECO_ODB)].spef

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
