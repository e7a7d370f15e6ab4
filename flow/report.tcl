# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RBT_REPORT_ODB)
set ::clock_tree_built [expr { [string index [file tail $::env(RBT_REPORT_ODB)] 0] >= 4 }]
read_sdc $::env(RBT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { $::clock_tree_built } {
  source $::env(PRE_CTS_TCL)
}
estimate_parasitics -placement

# SLACK
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0 -format summary
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# CELLS
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match *_ASAP7_75t_* $master] && ![string match TAPCELL* $master] } {
    incr total
    if { [string match *_SL $master] } {
      incr slvt
    }
  }
}
puts [format "cells %d, SLVT %d (%.1f%%)" $total $slvt [expr { 100.0 * $slvt / $total }]]
report_design_area
