# CLOCK GATES ON A BUILT TREE
# Shared by the gated-branch steps (clock_balance.tcl, rbt_top/gate_taps.tcl).
# They measure with signoff's own arrival procedure, so the SDC must have
# been read with the tree built.

# The clock gate that a clock net hangs from, or "root".
proc clock_source { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return $inst
    }
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
        return [clock_source [$input getNet]]
      }
    }
  }
  return root
}

# Mean arrival at SS, in seconds, of the registers behind each clock gate and
# of the ungated ones (key "root"). Returns a dict: key -> {gate mean count}.
proc clock_gate_means {} {
  set sums [dict create]
  set counts [dict create]
  set gates [dict create]
  dict for { pin corners } [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set gate [clock_source [[sta::sta_to_db_pin $pin] getNet]]
    set key [expr { $gate eq "root" ? "root" : [$gate getName] }]
    dict set gates $key $gate
    dict incr counts $key
    set arrival [dict get $corners slow]
    if { [dict exists $sums $key] } {
      set arrival [expr { $arrival + [dict get $sums $key] }]
    }
    dict set sums $key $arrival
  }
  set means [dict create]
  dict for { key gate } $gates {
    dict set means $key [list $gate [expr { [dict get $sums $key] / [dict get $counts $key] }] [dict get $counts $key]]
  }
  return $means
}
