source [file join [file dirname [info script]] timing_session.tcl]
set reports $::env(RBT_REPORTS)

# MODEL CONDITIONS
# write_timing_model times the level without derates, port delays or clock
# source latency, and leaves the clock uncertainty out of its arcs. The port
# drivers are already gone, since the session runs with RBT_VIEWS set.
set clock [all_clocks]
if { [llength $clock] != 1 } {
  error "compare_views_flat: [llength $clock] clocks, the top has one"
}
unset_timing_derate
set_clock_latency -source 0 $clock
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock

# Every input starts at the clock edge, and only register checks count.
# The port budgets are replaced rather than unset, because sta crashes in the
# next timing update after unset_input_delay.
set inputs [all_inputs -no_clocks]
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock [all_outputs]
set_false_path -from $inputs -to [all_outputs]
write_sdc -no_timestamp $reports/model.sdc

# CLOCK TREE PATHS
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 5
set latency [sta::redirect_string_end]
set file [open $reports/clock_latency.txt w]
puts -nonewline $file $latency
close $file

# PORT ARCS
# With an input delay of 0 and no uncertainty, the model's setup arc
# (data delay - capture clock latency + setup time, worst register) is the
# period less the setup slack, and its hold arc (capture clock latency + hold
# time - data delay) is the hold slack negated. An output's arc is its latest
# arrival after the clock edge, at the SDC's load.
set period [get_property $clock period]
set file [open $reports/ports.txt w]
set worst {}
foreach port $inputs {
  set slacks {}
  foreach key {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend slacks [get_property $port $key]
  }

  # sta can read a slack of exactly 0 at a port whose paths reach no check,
  # so such a port is confirmed path by path.
  set timed 1
  if { [tcl::mathfunc::max {*}[lmap slack $slacks { expr { abs($slack) } }]] == 0 } {
    sta::redirect_string_begin
    report_checks -from $port -path_delay min_max -format end
    set paths [sta::redirect_string_end]
    set timed [expr { ![string match "*No paths found*" $paths] }]
  }
  if { !$timed } {
    puts $file "input [get_full_name $port] none none none none"
    continue
  }
  lassign $slacks setup_rise setup_fall hold_rise hold_fall
  set arcs [list [expr { $period - $setup_rise }] [expr { $period - $setup_fall }] \
    [expr { -$hold_rise }] [expr { -$hold_fall }]]
  puts $file "input [get_full_name $port] [join [lmap arc $arcs { format %.5f $arc }]]"
  dict set worst [get_full_name $port] setup [tcl::mathfunc::max {*}[lrange $arcs 0 1]]
  dict set worst [get_full_name $port] hold [tcl::mathfunc::max {*}[lrange $arcs 2 3]]
}
foreach port [all_outputs] {
  set pin [sta::get_port_pin $port]
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if { ![string is double -strict $rise] || ![string is double -strict $fall] || abs($rise) > 1e20
       || abs($fall) > 1e20 } {
    puts $file "output [get_full_name $port] none none"
    continue
  }
  puts $file "output [get_full_name $port] [format %.5f $rise] [format %.5f $fall]"
  dict set worst [get_full_name $port] output [expr { max($rise, $fall) }]
}
close $file

# WORST PATHS
# The worst port of each interface and quantity, for reading against the view.
set file $reports/paths.txt
close [open $file w]
foreach {interface patterns} $::env(RBT_PORT_GROUPS) {
  foreach {quantity delay} {setup max hold min output max} {
    set chosen {}
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      if { [dict exists $worst $name $quantity]
           && ($chosen eq "" || [dict get $worst $name $quantity] > [dict get $worst $chosen $quantity]) } {
        set chosen $name
        set object $port
      }
    }
    if { $chosen eq "" } {
      continue
    }
    set channel [open $file a]
    puts $channel "$interface $quantity: $chosen"
    close $channel
    set direction [expr { $quantity eq "output" ? "-to" : "-from" }]
    report_checks $direction $object -path_delay $delay -format full_clock_expanded \
      -fields {slew cap fanout} -digits 2 >> $file
  }
}
puts "figure done 1"
