# SRAM CLOCKS
# Each SRAM clock pin joins the clock net of the nearest ungated register, so
# that the bank is clocked from the register tree, slightly early for its read.
set block [ord::get_db_block]
set registers {}
foreach name $::rbt_free_registers {
  lappend registers [[$block findInst $name] findITerm CLK]
}
foreach name $::rbt_sram_clocks {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set best -1
  foreach clock_pin $registers {
    lassign [$clock_pin getAvgXY] found register_x register_y
    set distance [expr { abs($register_x - $x) + abs($register_y - $y) }]
    if { $best < 0 || $distance < $best } {
      set best $distance
      set nearest $clock_pin
    }
  }
  $pin connect [$nearest getNet]
  utl::info FLW 972 "cts: $name clocked from [[$nearest getNet] getName]"
}

# TIMING REPAIR ON THE TREE
# Port budgets count from the built tree's mean arrival, so the SDC is read
# again before setup and hold repair.
set ::clock_tree_built 1
read_sdc $::env(RBT_SDC)
if { [env_var_equals RBT_GATE_TAPS 1] } {
  source $::env(RBT_ROOT)/flow/rbt_top/gate_taps.tcl
}
source $::env(RBT_ROOT)/flow/clock_balance.tcl
source $::env(RBT_ROOT)/flow/rbt_top/clock_trunk.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
source $::env(RBT_ROOT)/flow/rbt_top/hold_census.tcl
rbt_hold_census "before repair"
rbt_hold_census "before repair" 0 max
orfs_write_db $::env(RESULTS_DIR)/4_0_tree.odb
if { [env_var_equals RBT_CTS_TRIAL 1] } {
  utl::info FLW 974 "cts: trial run, stopped before timing repair"
  exit
}

if { $::env(RBT_SETUP_REPAIR) } {
  repair_timing_helper
} else {
  repair_timing_helper -hold
}

# DESIGN RULES
# Gates copied before the tree and cells cloned by the repair join nets that
# placement buffered, and nothing repairs slew after this step. In the third
# run scan_en reached 2.41 ns at a cloned clock gate (runs/rbt_top_signoff.rst).
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
rbt_hold_census "after repair"
rbt_hold_census "after repair" 0 max
