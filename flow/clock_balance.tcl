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

source [file join [file dirname [info script]] clock_gates.tcl]

# Mean arrival at SS of each gate's registers
estimate_parasitics -placement
set gate_clocks [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  dict set gate_clocks [[sta::sta_to_db_inst $cell] getName] \
    [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
}
set means [clock_gate_means]
set target [lindex [dict get $means root] 1]

set inserted 0
dict for { key entry } $means {
  if { $key eq "root" } {
    continue
  }
  lassign $entry gate mean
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
