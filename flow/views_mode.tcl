# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RBT_VIEW_ODB)

# CONSTRAINTS
# The hand-off SDC keeps the port drivers, as sign-off times the block. Port
# delays count from a register's clock pin chosen at the mean arrival, so the
# tree's delays must be known when the SDC is read.
set mode $::env(RBT_VIEW_MODE)
set ::env(SIGNOFF_MODE) $mode
set stage [string index [file tail $::env(RBT_VIEW_ODB)] 0]
set ::clock_tree_built [expr { $stage >= 4 }]
source $::env(PLATFORM_DIR)/setRC.tcl
set parasitics [file rootname $::env(RBT_VIEW_ODB)].spef
if { [file exists $parasitics] } {
  read_spef $parasitics
} else {
  puts "views: no $parasitics, parasitics estimated from placement"
  estimate_parasitics -placement
}
read_sdc $::env(RBT_SDC)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# MEAN CLOCK ARRIVAL
# The port budgets count from it.
foreach corner $::env(CORNERS) {
  puts [format "views: %s mode, mean clock arrival at %s %.1f ps" $mode $corner [mean_clock_arrival clk $corner]]
}

file mkdir $::env(RBT_VIEW_DIR)
write_sdc -no_timestamp $::env(RBT_VIEW_DIR)/$::env(DESIGN_NAME)_$mode.sdc

# NETLISTS
if { $mode eq "func" } {
  set physical [find_physical_only_masters]
  write_verilog -remove_cells $physical $::env(RBT_VIEW_DIR)/$::env(DESIGN_NAME).v
  write_verilog -include_pwr_gnd -remove_cells $physical $::env(RBT_VIEW_DIR)/$::env(DESIGN_NAME).pg.v
}
