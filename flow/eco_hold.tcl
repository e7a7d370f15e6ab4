# HOLD ECO ON A ROUTED LEVEL
# Runs after eco_apply.tcl on its database with the routed parasitics. Hold
# misses below RBT_ECO_HOLD_TARGET at FF get delay buffers from the resizer;
# only the new cells move, and only the nets whose pins changed lose their
# wires and are routed again. With no miss the database stays as it is.
source $::env(RBT_ROOT)/flow/eco_load.tcl

set block [ord::get_db_block]
set target $::env(RBT_ECO_HOLD_TARGET)
set misses [llength [find_timing_paths -path_delay min -slack_max $target -group_path_count 100000 \
  -endpoint_path_count 1]]
utl::info FLW 940 "eco hold: $misses endpoints below $target ps of hold slack"
report_worst_slack -min
if { $misses == 0 } {
  exit
}

# Each net's pins and each cell's master before the repair.
proc rbt_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [rbt_net_pins $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $target -setup_margin 0 -skip_gate_cloning -verbose

# Only new cells move: the others are locked while the placer legalises.
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed, and every net of a resized cell, lose their wires.
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if { ![dict exists $before $name] || [dict get $before $name] ne [rbt_net_pins $net] } {
    lappend changed $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [lsearch -exact $changed $net] < 0 } {
        lappend changed $net
      }
    }
  }
}
set destroyed 0
foreach net $changed {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 941 "eco hold: [llength $changed] nets changed, $destroyed wires removed"
global_route -end_incremental

# The same router settings as the flow's detailed route.
set args [list -output_drc $::env(REPORTS_DIR)/6_0_hold_drc.rpt -droute_end_iter \
  $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
if { [info exists ::env(VIA_IN_PIN_MIN_LAYER)] && $::env(VIA_IN_PIN_MIN_LAYER) ne "" } {
  lappend args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if { [info exists ::env(VIA_IN_PIN_MAX_LAYER)] && $::env(VIA_IN_PIN_MAX_LAYER) ne "" } {
  lappend args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$args
if { [info exists ::env(FILL_CELLS)] && $::env(FILL_CELLS) ne "" } {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
