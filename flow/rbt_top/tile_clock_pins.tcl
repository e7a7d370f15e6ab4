# TILE CLOCK PIN ARRIVALS (analysis, not a flow step)
# Writes to RBT_OUT the arrival of clk at the eight tiles' clock pins at SS,
# from the routed database and its SPEF, with the slow libraries alone loaded
# (flow/views.tcl gives the reason) and without derates, as the views'
# clock tree paths are written. One line a pin: name, rise and fall arrival
# and slew in ps; then the spread of the rise arrivals. Run as
#   make top-tile-clock-pins [TOP_PINS_ODB=<routed odb with its .spef beside it>]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RBT_ODB)
set parasitics [file rootname $::env(RBT_ODB)].spef
if { ![file exists $parasitics] } {
  utl::error FLW 970 "tile clock pins: $parasitics is missing"
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(RBT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $parasitics
set_propagated_clock [all_clocks]
unset_timing_derate

set out [open $::env(RBT_OUT) w]
puts $out "# $::env(RBT_ODB), SS, mode func, no derate; pin, rise and fall arrival, rise and fall slew (ps)"
set rises {}
set names {}
foreach inst [get_cells -filter "ref_name == rbt_tile" *] {
  lappend names [get_full_name $inst]/clk
}
foreach name [lsort -dictionary $names] {
  set pin [get_pins $name]
  if { $pin eq "" } {
    utl::error FLW 971 "tile clock pins: no pin $name"
  }
  # get_property gives times in the libraries' unit, ps; an unset arrival
  # reads as a huge or non-numeric value.
  set figures {}
  foreach key {arrival_max_rise arrival_max_fall slew_max_rise slew_max_fall} {
    set value [get_property $pin $key]
    if { ![string is double -strict $value] || abs($value) > 1e6 } {
      utl::error FLW 972 "tile clock pins: $name has no $key ($value)"
    }
    lappend figures $value
  }
  lappend rises [lindex $figures 0]
  puts $out [format "%-14s %8.1f %8.1f %8.1f %8.1f" $name {*}$figures]
}
if { [llength $rises] != 8 } {
  utl::error FLW 973 "tile clock pins: [llength $rises] tiles, expected 8"
}
set low [tcl::mathfunc::min {*}$rises]
set high [tcl::mathfunc::max {*}$rises]
puts $out [format "spread %.1f ps (rise, %.1f to %.1f)" [expr { $high - $low }] $low $high]
close $out
exit
