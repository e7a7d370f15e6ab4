# CLOCK PINS BEFORE GLOBAL ROUTE
# The tree step leaves some leaf buffers 29 to 112 um from their flops,
# whose clock pins then read up to 75 ps of slew at SS once routed, against
# the clock slew limit of 60 ps at TT. Each such leaf gets a buffer at the
# centre of its far pins here, from the placement's estimate with the tree's
# wires on M5 (as in flow/rbt_tile/cts.tcl), before global routing, so that
# the repairs below and the detailed route see them. RBT_GRT_CLOCK_SLEW (ps
# at SS) is set below the routed ECO's 50 ps because the estimate reads
# lower than the routed wires.
source $::env(RBT_ROOT)/flow/clock_pins.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set over [rbt_clock_pins_over $::env(RBT_GRT_CLOCK_SLEW)]
set count 0
dict for { name pins } $over {
  incr count [llength $pins]
}
utl::info FLW 934 "clock pins: $count on [dict size $over] nets over $::env(RBT_GRT_CLOCK_SLEW) ps at SS"
set added [rbt_buffer_clock_pins $over $::env(RBT_GRT_CLOCK_BUFFER) grt_clock]
if { $added > 0 } {
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  set left [rbt_clock_pins_over $::env(RBT_GRT_CLOCK_SLEW)]
  utl::info FLW 935 "clock pins: $added buffers; [dict size $left] nets still over\
    $::env(RBT_GRT_CLOCK_SLEW) ps in the placement's estimate"
}
source $::env(PLATFORM_DIR)/setRC.tcl
