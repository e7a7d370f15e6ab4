# ROUTE OF A REPAIRED DATABASE
# Sourced at the end of flow/eco_repair.tcl, after it writes the repaired
# database (6_0_repaired.odb) with the global route's guides of every net.
# Run on its own (RUN_SCRIPT) it loads that database first, so that a
# route can be repeated without the repair.
#
# RBT_ECO_ROUTE chooses what is routed again:
#   changed (the default): only the nets whose wires the repair removed;
#   all: every signal net loses its wires first and the whole die is routed
#     from the guides. On the top and on the tile, routes of the changed
#     nets alone stopped in the router's third iteration with DRT-1231 (no
#     access point) on a scan pin of a register that the repair did not
#     touch, while the flow's route of the whole die from the same placement
#     had finished; so both levels route it all again.
if { [ord::get_db_block] eq "NULL" } {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $::env(RBT_ECO_ODB) $::env(RBT_ECO_SDC)
}
set block [ord::get_db_block]

set route_mode changed
if { [info exists ::env(RBT_ECO_ROUTE)] && $::env(RBT_ECO_ROUTE) ne "" } {
  set route_mode $::env(RBT_ECO_ROUTE)
}
if { $route_mode eq "all" } {
  set removed 0
  set unguided 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr removed
    }
    if { [llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      incr unguided
    }
  }
  if { $unguided > 0 } {
    utl::error FLW 952 "eco route: $unguided nets of two or more pins have no global route guides"
  }
  utl::info FLW 953 "eco route: every signal net routed again, $removed wires removed"
} elseif { $route_mode ne "changed" } {
  utl::error FLW 954 "eco route: RBT_ECO_ROUTE is '$route_mode', expected 'changed' or 'all'"
}

# The same router settings as the flow's detailed route.
set args [list -output_drc $::env(REPORTS_DIR)/6_0_repair_drc.rpt -droute_end_iter \
  $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
if { [info exists ::env(VIA_IN_PIN_MIN_LAYER)] && $::env(VIA_IN_PIN_MIN_LAYER) ne "" } {
  lappend args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if { [info exists ::env(VIA_IN_PIN_MAX_LAYER)] && $::env(VIA_IN_PIN_MAX_LAYER) ne "" } {
  lappend args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$args
if { ![design_is_routed] } {
  utl::error FLW 955 "eco route: the design has unrouted nets"
}
if { [info exists ::env(FILL_CELLS)] && $::env(FILL_CELLS) ne "" } {
  filler_placement $::env(FILL_CELLS)
}
# global_connect skips cells marked dont_touch, such as the tiles' clock
# drivers that the flow adds by script, so the mark is lifted for it.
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
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
