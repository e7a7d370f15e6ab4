# VIEWS
# One session a corner. With several corners loaded, every view gets the slow
# corner's clock-to-output, which hides hold at the next level.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
set corner $::env(RBT_VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RBT_VIEW_ODB)

# Views are of mode func, and carry no port drivers, since write_timing_model
# counts the clock port's driver into every arc.
set stage [string index [file tail $::env(RBT_VIEW_ODB)] 0]
set ::clock_tree_built [expr { $stage >= 4 }]
set ::env(SIGNOFF_MODE) func
set ::env(RBT_VIEWS) 1
read_sdc $::env(RBT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set parasitics [file rootname $::env(RBT_VIEW_ODB)].spef
if { [file exists $parasitics] } {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(RBT_VIEW_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RBT_VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RBT_VIEW_DIR)/$::env(DESIGN_NAME).lef
}
