# CLOCK PATH OF NAMED REGISTERS (analysis, not a flow step)
# For each register in RBT_REGS (space-separated instance names), walks the
# clock net from its CLK pin back to the clk port and prints each driver's
# arrival at SS, cell, location and fanout, with the timing of cts.tcl.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RBT_ODB)
set ::clock_tree_built 1
read_sdc $::env(RBT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
sta::worst_slack_cmd max
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach reg [split $::env(RBT_REGS) " "] {
  puts "=== $reg"
  set inst [$block findInst $reg]
  set iterm [$inst findITerm CLK]
  while { 1 } {
    set net [$iterm getNet]
    set drv [$net getFirstOutput]
    if { $drv eq "NULL" } { puts "  net [$net getName] from port"; break }
    set dinst [$drv getInst]
    lassign [$drv getAvgXY] f x y
    set pin [get_pins [$dinst getName]/[[$drv getMTerm] getName]]
    set v [lindex [$pin vertices] 0]
    set t [dict get [::clock_arrival::at_vertex $v rise] clk slow]
    puts [format "  %7.1f ps  %-45s %-22s (%6.1f,%6.1f) fanout %d" [expr {$t*1e12}] [$dinst getName] [[$dinst getMaster] getName] [expr {$x/double($dbu)}] [expr {$y/double($dbu)}] [llength [$net getITerms]]]
    set iterm ""
    foreach it [$dinst getITerms] { if { [$it isInputSignal] && [$it getNet] ne "NULL" && [[$it getNet] getSigType] eq "CLOCK" } { set iterm $it; break } }
    if { $iterm eq "" } { foreach it [$dinst getITerms] { if { [$it isInputSignal] && [$it getNet] ne "NULL" } { set iterm $it; break } } }
    if { $iterm eq "" } break
  }
}
exit
