# REGISTER CLOCK SPINE: TAP BALANCE
# Each band of the spine (clock_spine.tcl) has a tap for its ungated
# registers and one for its clock gates. The registers behind each tap are
# measured at SS with signoff's own arrival procedure, and every tap whose
# registers arrive before the latest tap's mean gets one buffer in front of
# it for each RBT_GATE_BUFFER_PS that it is early. clock_balance.tcl then
# brings single early gates up to the ungated registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step [expr { $::env(RBT_GATE_BUFFER_PS) * 1e-12 }]

# The spine tap that a clock net hangs from, or "" for none.
proc spine_tap { net } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    return ""
  }
  set inst [$driver getInst]
  if { [regexp {^clock_spine_(regs|gates)\d+$} [$inst getName]] } {
    return [$inst getName]
  }
  set input [$inst findITerm A]
  if { $input eq "NULL" } {
    set input [$inst findITerm CLK]
  }
  if { $input eq "NULL" || [$input getNet] eq "NULL" } {
    return ""
  }
  return [spine_tap [$input getNet]]
}

estimate_parasitics -placement
set sums [dict create]
set counts [dict create]
dict for { pin corners } [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  set tap [spine_tap [[sta::sta_to_db_pin $pin] getNet]]
  if { $tap eq "" } {
    continue
  }
  dict incr counts $tap
  set sum [expr { [dict get $corners slow] + ([dict exists $sums $tap] ? [dict get $sums $tap] : 0.0) }]
  dict set sums $tap $sum
}
if { [dict size $counts] == 0 } {
  utl::error FLW 963 "clock spine: no register behind any spine tap"
}
set means [dict create]
dict for { tap count } $counts {
  dict set means $tap [expr { [dict get $sums $tap] / $count }]
}
set target [tcl::mathfunc::max {*}[dict values $means]]
set inserted 0
foreach tap [lsort -dictionary [dict keys $means]] {
  set mean [dict get $means $tap]
  set count [expr { int(round(($target - $mean) / $step)) }]
  lassign [[$block findInst $tap] getLocation] x y
  for { set index 0 } { $index < $count } { incr index } {
    insert_buffer -buffer_cell $::env(RBT_GATE_BUFFER) -load_pins [get_pins $tap/A] \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name ${tap}_delay_$index -net_name ${tap}_delay_net_$index
    incr inserted
  }
  utl::info FLW 964 [format "clock spine: %-20s %5d registers at %6.1f ps, %d buffers" $tap \
    [dict get $counts $tap] [expr { $mean * 1e12 }] $count]
}
if { $inserted > 0 } {
  detailed_placement
}
utl::info FLW 965 [format "clock spine: taps balanced to %.1f ps with %d buffers" [expr { $target * 1e12 }] $inserted]
