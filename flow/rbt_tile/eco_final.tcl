# SETUP ECO ON THE ROUTED TILE
# The last setup misses are mended by swapping cells for their SLVT twins.
# A twin has the same outline, but its M1 pins differ slightly, so the nets
# of every swapped cell are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RBT_ECO_ODB) $::env(RBT_ECO_SDC)

set ::clock_tree_built 1
read_sdc $::env(RBT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/[file rootname $::env(RBT_ECO_ODB)].spef
report_worst_slack -max
report_worst_slack -min
report_tns

# A cell swap marks its nets for the global router, which must be set up
# first or the swap crashes.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $::env(RBT_ECO_SETUP_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down \
  -skip_last_gasp -match_cell_footprint -verbose

# NETS OF THE SWAPPED CELLS
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] eq [[$inst getMaster] getName] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      lappend nets $net
    }
  }
}
set nets [lsort -unique $nets]
foreach net $nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 991 "eco: [llength $nets] nets of swapped cells routed again"
global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/$::env(RBT_ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
