source [file join [file dirname [info script]] timing_session.tcl]

# CLOCK ARRIVALS
# One line a clock pin: pin, master, active edge, early and late arrival.
# A register that no clock reaches reads -INF.
set falling {}
foreach pin [all_registers -clock_pins -fall_clock [all_clocks]] {
  dict set falling [get_full_name $pin] 1
}
set file [open $::env(RBT_REPORTS)/arrivals.txt w]
foreach pin [all_registers -clock_pins] {
  set edge [expr { [dict exists $falling [get_full_name $pin]] ? "fall" : "rise" }]
  puts $file "[get_full_name $pin] [get_property [$pin instance] ref_name] $edge\
    [get_property $pin arrival_min_$edge] [get_property $pin arrival_max_$edge]"
}

# CLOCK GATES AND SRAMS
foreach {pattern clock_pin} {fakeram* clk ICG* CLK} {
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ $pattern" *] {
    set pin [sta::find_pin "[get_full_name $cell]/$clock_pin"]
    puts $file "[get_full_name $pin] [get_property $cell ref_name] rise\
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
  }
}
close $file
puts "figure registers [llength [all_registers -clock_pins]]"
puts "figure done 1"
