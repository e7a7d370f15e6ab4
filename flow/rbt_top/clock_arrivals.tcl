# CLOCK ARRIVALS OF A BUILT TREE (analysis, not a flow step)
# Writes one line per register to RBT_OUT: arrival at SS in ps (signoff's
# arrival procedure, placement parasitics, clock wires on M5 as in cts.tcl),
# instance, x and y in um, the clock gate behind it ("root" for none), its
# leaf driver and the driver's x and y, and the cell. Run as
#   make -f $FLOW_HOME/Makefile ... run RUN_SCRIPT=flow/rbt_top/clock_arrivals.tcl \
#     RBT_ODB=<4_0_tree.odb or later> RBT_OUT=<file>
# (make top-clock-report). The first line gives the end strips' inner edges.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RBT_ODB)
set ::clock_tree_built 1
read_sdc $::env(RBT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(RBT_ROOT)/flow/clock_gates.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(RBT_OUT) w]
set die [$block getDieArea]
set margin [expr { $::env(RBT_CORE_MARGIN) + $::env(RBT_END_HEIGHT) }]
puts $out [format "# regions south %.3f north %.3f" [expr { [$die yMin] / double($dbu) + $margin }] \
  [expr { [$die yMax] / double($dbu) - $margin }]]
dict for { pin corners } [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set gate [clock_source $net]
  set key [expr { $gate eq "root" ? "root" : [$gate getName] }]
  lassign [$inst getLocation] x y
  set drv [$net getFirstOutput]
  set dname [expr {$drv eq "NULL" ? "-" : [[$drv getInst] getName]}]
  set dxy [expr {$drv eq "NULL" ? {0 0} : [lrange [$drv getAvgXY] 1 2]}]
  puts $out [format "%.1f %s %.1f %.1f %s %s %.1f %.1f %s" [expr {[dict get $corners slow]*1e12}] [$inst getName] [expr {$x/double($dbu)}] [expr {$y/double($dbu)}] $key $dname [expr {[lindex $dxy 0]/double($dbu)}] [expr {[lindex $dxy 1]/double($dbu)}] [[$inst getMaster] getName]]
}
close $out
exit
