# SRAM CLOCKS
# Each SRAM clock pin joins the leaf net of ungated registers, within
# RBT_SRAM_CLOCK_REACH_UM of it, whose registers' mean arrival at SS is
# nearest to the mean of all registers, so that the bank is clocked with the
# registers that write and read it. Hung on the nearest leaf, as before, a
# bank of ray state sat on the late north-end leaf, 155 ps after the feeder's
# gated registers that write it, and missed hold by 65.4 ps at FF
# (runs/rbt_top_seventh_run.rst). With no leaf in reach, the nearest one.
# With RBT_SRAM_CLOCK_BUFFER=1 the pin gets a copy of the leaf's buffer at
# the pin, fed from the leaf buffer's own input, so that the leaf's wire does
# not run out to the pin. Hung on the leaf itself, the stack SRAM of lane 2
# saw 68 ps of wire and 156.5 ps of slew at its clock pin and missed hold by
# 30.55 ps at global route (runs/rbt_top_ninth_run.rst).
set ::rbt_sram_clock_count 0
proc rbt_sram_clock_buffer { pin leaf name } {
  set block [ord::get_db_block]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "" } {
    utl::error FLW 975 "cts: leaf net [$leaf getName] has no driver for [[$pin getInst] getName]"
  }
  set input [[$driver findITerm A] getNet]
  set master [$driver getMaster]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  lassign [$pin getAvgXY] found x y
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  return $net
}

proc rbt_hang_sram_clocks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { $::env(RBT_SRAM_CLOCK_REACH_UM) * $dbu }]
  set free [dict create]
  foreach name $::rbt_free_registers {
    dict set free $name 1
  }
  # Leaf nets of ungated registers: arrival sum, count and the pins' places
  set leaves [dict create]
  set all_sum 0.0
  set all_count 0
  dict for { pin corners } [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set arrival [expr { [dict get $corners slow] * 1e12 }]
    set all_sum [expr { $all_sum + $arrival }]
    incr all_count
    set iterm [sta::sta_to_db_pin $pin]
    if { ![dict exists $free [[$iterm getInst] getName]] } {
      continue
    }
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    dict lappend leaves $net [list $arrival $x $y]
  }
  set target [expr { $all_sum / $all_count }]
  foreach name $::rbt_sram_clocks {
    set pin [[$block findInst $name] findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_miss -1
    set nearest ""
    set nearest_distance -1
    dict for { net sinks } $leaves {
      set sum 0.0
      set distance -1
      foreach sink $sinks {
        lassign $sink arrival sink_x sink_y
        set sum [expr { $sum + $arrival }]
        set d [expr { abs($sink_x - $x) + abs($sink_y - $y) }]
        if { $distance < 0 || $d < $distance } {
          set distance $d
        }
      }
      set mean [expr { $sum / [llength $sinks] }]
      if { $nearest_distance < 0 || $distance < $nearest_distance } {
        set nearest_distance $distance
        set nearest [list $net $mean]
      }
      if { $distance <= $reach && ($best_miss < 0 || abs($mean - $target) < $best_miss) } {
        set best_miss [expr { abs($mean - $target) }]
        set best [list $net $mean $distance]
      }
    }
    if { $best eq "" } {
      lassign $nearest net mean
      set distance $nearest_distance
    } else {
      lassign $best net mean distance
    }
    if { [env_var_equals RBT_SRAM_CLOCK_BUFFER 1] } {
      set net [rbt_sram_clock_buffer $pin $net clock_sram_[incr ::rbt_sram_clock_count]]
    }
    $pin connect $net
    utl::info FLW 972 [format "cts: %s clocked from %s, its registers at %.1f ps (all registers %.1f ps), %.1f um away" \
      $name [$net getName] $mean $target [expr { $distance / double($dbu) }]]
  }
}

# CLOCK BUFFER PLACES (clock_recentre.tcl), before any arrival is measured
set moved 0
if { [info exists ::env(RBT_CLOCK_RECENTRE_UM)] && $::env(RBT_CLOCK_RECENTRE_UM) > 0 } {
  source $::env(RBT_ROOT)/flow/rbt_top/clock_recentre.tcl
  set pattern [expr { [info exists ::env(RBT_CLOCK_RECENTRE_PATTERN)] ? $::env(RBT_CLOCK_RECENTRE_PATTERN) : "clkbuf_*" }]
  incr moved [rbt_clock_recentre $::env(RBT_CLOCK_RECENTRE_UM) $pattern]
}
if { $moved > 0 } {
  detailed_placement
}

# TIMING REPAIR ON THE TREE
# Port budgets count from the built tree's mean arrival, so the SDC is read
# again before setup and hold repair.
set ::clock_tree_built 1
read_sdc $::env(RBT_SDC)
if { [env_var_equals RBT_CLOCK_DELAYS_OFF 1] } {
  source $::env(RBT_ROOT)/flow/rbt_top/clock_delays.tcl
}
if { [info exists ::env(RBT_CLOCK_SPINE_BANDS)] && $::env(RBT_CLOCK_SPINE_BANDS) > 0 } {
  source $::env(RBT_ROOT)/flow/rbt_top/clock_spine_balance.tcl
}
if { [env_var_equals RBT_GATE_TAPS 1] } {
  source $::env(RBT_ROOT)/flow/rbt_top/gate_taps.tcl
}
source $::env(RBT_ROOT)/flow/clock_balance.tcl
estimate_parasitics -placement
rbt_hang_sram_clocks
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
