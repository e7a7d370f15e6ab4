# GATED BRANCHES
# The tree builder balances the branches behind clock gates against the rest
# only coarsely, and the pipeline's gates came out 40 to 50 ps early at SS.
# Each gate whose registers arrive on average more than RBT_GATE_TOLERANCE_PS
# before the ungated registers gets buffers in front of its clock pin, one for
# every RBT_GATE_BUFFER_PS that it is early. Runs after the SDC is read with
# the tree built, since it measures with signoff's own arrival procedure.
set block [ord::get_db_block]
set buffer_cell $::env(RBT_GATE_BUFFER)
set step [expr { $::env(RBT_GATE_BUFFER_PS) * 1e-12 }]
set tolerance [expr { $::env(RBT_GATE_TOLERANCE_PS) * 1e-12 }]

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

# Mean arrival at SS of each gate's registers
estimate_parasitics -placement
set gate_clocks [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  dict set gate_clocks [[sta::sta_to_db_inst $cell] getName] \
    [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
}
set sums [dict create]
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
set target [expr { [dict get $sums root] / [dict get $counts root] }]

set inserted 0
dict for { key gate } $gates {
  if { $key eq "root" } {
    continue
  }
  set mean [expr { [dict get $sums $key] / [dict get $counts $key] }]
  set early [expr { $target - $mean }]
  if { $early <= $tolerance } {
    continue
  }
  set count [expr { int(round($early / $step)) }]
  lassign [$gate getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  for { set index 0 } { $index < $count } { incr index } {
    # insert_buffer crashes without names of its own.
    insert_buffer -buffer_cell $buffer_cell -load_pins [dict get $gate_clocks $key] \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name clock_delay_[$gate getId]_$index -net_name clock_delay_net_[$gate getId]_$index
    incr inserted
  }
  utl::info FLW 931 [format "clock: %s %.1f ps early, %d buffers" $key [expr { $early * 1e12 }] $count]
}
utl::info FLW 932 [format "clock: ungated registers at %.1f ps, %d buffers added" [expr { $target * 1e12 }] $inserted]
