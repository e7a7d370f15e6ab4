# GATE TAPS
# Built without insertion delays, the tree clocks each gate about when it
# clocks the registers, so the registers behind a gate arrive later by the
# gate and its own subtree. Each gate whose registers are late by more than
# RBT_GATE_TOLERANCE_PS takes its clock from a net higher up its branch of
# the register tree: the one whose driver's arrival is nearest the gate's
# clock less its lateness. Gates left early by that step get delay buffers
# from clock_balance.tcl, which runs next. Runs after the SDC is read
# with the tree built. Taken only with RBT_GATE_TAPS = 1: a trial, not adopted
# (runs/rbt_top_fifth_run.rst).
source [file join $::env(RBT_ROOT) flow clock_gates.tcl]

set block [ord::get_db_block]
set tolerance [expr { $::env(RBT_GATE_TOLERANCE_PS) * 1e-12 }]

# Arrival at SS, in seconds, at a pin of the clock tree.
proc tap_arrival { iterm } {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set vertex [lindex [$pin vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]
}

# A buffer's input net, or "" where the driver is no buffer of the tree.
proc tap_parent { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { ![string match BUF* [$master getName]] } {
      return ""
    }
    set input [[$iterm getInst] findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return ""
    }
    return [list [$input getNet] $iterm]
  }
  return ""
}

# One pass moves each late gate up as far as its lateness allows. Moving
# gates loads the nets above them, so the passes repeat on new arrivals.
proc tap_pass { pass tolerance } {
  estimate_parasitics -placement
  set means [clock_gate_means]
  set target [lindex [dict get $means root] 1]
  set moved 0
  set levels 0
  dict for { key entry } $means {
    if { $key eq "root" } {
      continue
    }
    lassign $entry gate mean
    set late [expr { $mean - $target }]
    if { $late <= $tolerance } {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set wanted [expr { [tap_arrival $clock_pin] - $late }]
    set net [$clock_pin getNet]
    set chosen ""
    set climbed 0
    set miss [expr { abs([tap_arrival $clock_pin] - $wanted) }]
    while { [set parent [tap_parent $net]] ne "" } {
      set up [lindex $parent 0]
      set grand [tap_parent $up]
      if { $grand eq "" } {
        break
      }
      set up_miss [expr { abs([tap_arrival [lindex $grand 1]] - $wanted) }]
      if { $up_miss >= $miss } {
        break
      }
      set chosen $up
      set miss $up_miss
      incr climbed
      set net $up
    }
    if { $chosen eq "" } {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $chosen
    incr moved
    incr levels $climbed
    utl::info FLW 935 [format "gate taps %d: %s %.1f ps late, up %d levels to %s" \
      $pass $key [expr { $late * 1e12 }] $climbed [$chosen getName]]
  }
  utl::info FLW 936 "gate taps $pass: $moved gates moved up $levels levels in all"
  return $moved
}

set passes [expr { [info exists ::env(RBT_GATE_TAP_PASSES)] ? $::env(RBT_GATE_TAP_PASSES) : 1 }]
for { set pass 1 } { $pass <= $passes } { incr pass } {
  if { [tap_pass $pass $tolerance] == 0 } {
    break
  }
}

estimate_parasitics -placement
set means [clock_gate_means]
set target [lindex [dict get $means root] 1]
set first 1e9
set last 0
dict for { pin corners } [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  set arrival [dict get $corners slow]
  set first [expr { min($first, $arrival) }]
  set last [expr { max($last, $arrival) }]
}
set worst 0
set still 0
dict for { key entry } $means {
  set late [expr { [lindex $entry 1] - $target }]
  set worst [expr { max($worst, $late) }]
  if { $late > $tolerance } {
    incr still
  }
}
utl::info FLW 937 [format "gate taps: ungated registers at %.1f ps, all registers %.1f to %.1f ps;\
  %d gates still late, the latest by %.1f ps" [expr { $target * 1e12 }] [expr { $first * 1e12 }] \
  [expr { $last * 1e12 }] $still [expr { $worst * 1e12 }]]
