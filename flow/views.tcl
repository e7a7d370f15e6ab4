# VIEWS
# One session a corner. With several corners loaded, every view gets the slow
# corner's clock-to-output, which hides hold at the next level.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
set corner $::env(RBT_VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RBT_VIEW_ODB)

# Views are of mode func, and carry no port drivers, since write_timing_model
# counts the clock port's driver into every arc.
set stage [string index [file tail $::env(RBT_VIEW_ODB)] 0]
set ::clock_tree_built [expr { $stage >= 4 }]
set ::env(SIGNOFF_MODE) func
set ::env(RBT_VIEWS) 1
read_sdc $::env(RBT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set parasitics [file rootname $::env(RBT_VIEW_ODB)].spef
if { [file exists $parasitics] } {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(RBT_VIEW_DIR)
set model $::env(RBT_VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $model

# CLOCK TREE PATHS
# write_timing_model chooses the latest sink by its latency into a hardened
# block's own tree, but writes only the part up to the block's clock pin
# (the top's slow view read 340.9 ps, tile 4's pin, for 632.1 ps). The two
# figures are written again from report_clock_latency, without derates like
# the rest of the model.
unset_timing_derate
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 5
set report [sta::redirect_string_end]
set latency {}
foreach line [split $report \n] {
  regexp {^(rise|fall) -> } $line -> edge
  if { [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> early late] } {
    dict lappend latency min,$edge $early
    dict lappend latency max,$edge $late
  }
}
foreach key {min,rise min,fall max,rise max,fall} {
  if { ![dict exists $latency $key] } {
    utl::error FLW 960 "views: report_clock_latency gave no $key latency"
  }
}

set channel [open $model]
set text [read $channel]
close $channel
foreach side {min max} {
  set rise [tcl::mathfunc::$side {*}[dict get $latency $side,rise]]
  set fall [tcl::mathfunc::$side {*}[dict get $latency $side,fall]]
  set pattern [string map [list SIDE $side] \
    {(SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*}]
  if { [regsub $pattern $text "\\1$rise\\2$fall" text] != 1 } {
    utl::error FLW 961 "views: no ${side}_clock_tree_path in $model"
  }
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RBT_VIEW_DIR)/$::env(DESIGN_NAME).lef
}
