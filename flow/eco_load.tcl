# ROUTED DATABASE WITH ITS PARASITICS
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RBT_ECO_ODB) $::env(RBT_ECO_SDC)

set ::clock_tree_built 1
read_sdc $::env(RBT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
# RBT_ECO_SPEF names other parasitics, such as the routed database's for its
# copy with swapped cells, whose wires are the same. They are read once for
# each corner: read once for both, as the flow's final report reads them,
# the tile's hold at FF read 6.5 ps below sign-off's.
if { [info exists ::env(RBT_ECO_SPEF)] } {
  set parasitics $::env(RESULTS_DIR)/$::env(RBT_ECO_SPEF)
} else {
  set parasitics $::env(RESULTS_DIR)/[file rootname $::env(RBT_ECO_ODB)].spef
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $parasitics
}
