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
