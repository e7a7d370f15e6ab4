# SWAPS ON A ROUTED LEVEL
# A twin differs from its cell only in the threshold-voltage implant layers,
# with the same pins, so the routing stays as it is.
source $::env(RBT_ROOT)/flow/eco_load.tcl

set block [ord::get_db_block]
set list [open $::env(RESULTS_DIR)/6_0_swaps.txt]
set count 0
# Names keep their escaped brackets, so a line is split as text, not as a
# Tcl list, which would take the escapes away.
foreach line [split [string trim [read $list]] \n] {
  if { $line eq "" } {
    continue
  }
  if { ![regexp {^(\S+)\s+(\S+)$} $line -> name master] } {
    utl::error FLW 996 "eco: unreadable line in the swap list: $line"
  }
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 997 "eco: no instance $name in the routed database"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  incr count
}
close $list
utl::info FLW 995 "eco: $count cells swapped in the routed database"
report_worst_slack -max
report_worst_slack -min
report_tns

# Cells that a level's flow added by script join the supplies here too;
# global_connect skips cells marked dont_touch, so the mark is lifted for it.
set touched {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend touched $inst
  }
}
global_connect
foreach inst $touched {
  $inst setDoNotTouch 1
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/$::env(RBT_ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
