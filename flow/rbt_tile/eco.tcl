# TIMING REPAIR ON THE TREE
# Port budgets count from the built tree's mean arrival, so the SDC is read
# again before setup and hold repair.
set ::clock_tree_built 1
read_sdc $::env(RBT_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

source $::env(RBT_ROOT)/flow/clock_balance.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing_helper -setup
repair_timing_helper -hold
# The inputs' hold buffers crowd the east edge, where the legalizer's default
# reach of 500 sites and 100 rows left a few port registers without a site.
# It then gets a second pass that may move them further.
if { [catch { detailed_placement } message] } {
  utl::warn FLW 933 "placement: $message, legalizing again with a wider reach"
  if { [catch { detailed_placement -max_displacement {80 60} } message] } {
    write_db $::env(RESULTS_DIR)/4_1_error.odb
    error $message
  }
}
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
