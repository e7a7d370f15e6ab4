# CONGESTION LEFT TO THE DETAILED ROUTER
# The stock script's incremental routes after repair end with an error on
# any overflow, even when the first route allowed it. They get the same
# allowance, so that the last overflowing cells go to the detailed router.
if { [info commands ::rbt_global_route] eq "" } {
  rename ::global_route ::rbt_global_route
  proc ::global_route { args } {
    if { [lsearch -exact $args -end_incremental] >= 0 && [lsearch -exact $args -allow_congestion] < 0 } {
      lappend args -allow_congestion
    }
    ::rbt_global_route {*}$args
  }
}

# ROUTING RESOURCES FOR THE ROUTE ITSELF
# RBT_GRT_ADJUSTMENTS lists layer and adjustment pairs that replace the
# floorplan's values for global routing only, so that the placement, which
# read the floorplan's values, stays as it is.
if { [info exists ::env(RBT_GRT_ADJUSTMENTS)] && $::env(RBT_GRT_ADJUSTMENTS) ne "" } {
  set pairs $::env(RBT_GRT_ADJUSTMENTS)
  if { [llength $pairs] % 2 != 0 } {
    error "RBT_GRT_ADJUSTMENTS: layer and adjustment pairs expected, got '$pairs'"
  }
  foreach { layer adjustment } $pairs {
    puts "global route: layer $layer adjustment $adjustment"
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
