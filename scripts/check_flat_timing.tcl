source [file join [file dirname [info script]] timing_session.tcl]
set reports $::env(RBT_REPORTS)

# UNTIMED REGISTERS
# A register whose clock pin sees no active edge would leave its paths out
# of every figure below.
set falling {}
foreach pin [all_registers -clock_pins -fall_clock [all_clocks]] {
  dict set falling [get_full_name $pin] 1
}
set untimed {}
foreach pin [all_registers -clock_pins] {
  set edge [expr { [dict exists $falling [get_full_name $pin]] ? "fall" : "rise" }]
  if { [get_property $pin arrival_max_$edge] eq "-INF" } {
    lappend untimed [get_full_name $pin]
  }
}
puts "figure registers [llength [all_registers -clock_pins]]"
puts "figure untimed_registers [llength $untimed]"
set file [open $reports/untimed.txt w]
puts $file [join $untimed "\n"]
close $file

# SLACK
foreach {side check} {max setup min hold} {
  puts "figure ${check}_wns [worst_slack -$side]"
  puts "figure ${check}_tns [total_negative_slack -$side]"
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} \
    -digits 2 > $reports/${check}_path.txt
  report_checks -path_delay $side -slack_max 0 -group_path_count $::env(RBT_VIOLATORS) -endpoint_path_count 1 \
    -format end -digits 2 > $reports/${check}_violators.txt
}
check_setup -verbose > $reports/check_setup.txt
puts "figure done 1"
