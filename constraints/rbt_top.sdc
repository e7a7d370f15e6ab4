# MODE
# signoff names the mode. The flow runs without one and times func with scan_en
# left free, so that the same session sees the shift paths for hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "rbt_top.sdc: unknown mode $mode"
}

# CLOCK
set period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# CASE ANALYSIS
if {$mode eq "func"} {
    # Functional mode runs with scan shift off, so every flop and clock gate takes its functional input.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode holds scan shift on, so every flop takes its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
# Timing views are written without drivers, since write_timing_model would count
# the clock port's driver into every arc.
if {![info exists ::env(RBT_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAMs have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
if {[llength [info commands ::rbt_flat_reference]]} {
    # The project's flat timing check links the tiles from their netlists and
    # names the reference by the same rule over the top's own registers.
    set outside [::rbt_flat_reference clk]
} else {
    set outside [at_mean_arrival clk]
}
if {$mode eq "shift"} {
    set budget [dict create ray 3000 leaf 3000 tmax 3000 fill 3000 miss 3000 control 3000]
} else {
    set budget [dict create ray 450 leaf 400 tmax 550 fill 500 miss 450 control 500]
}

# ray dispatch
set_input_delay {*}$outside -max [dict get $budget ray] [get_ports {ray_valid ray_data*}]
set_input_delay {*}$outside -min 0 [get_ports {ray_valid ray_data*}]
set_output_delay {*}$outside -max [dict get $budget ray] [get_ports ray_ready]
set_output_delay {*}$outside -min 0 [get_ports ray_ready]

# leaf requests
set_output_delay {*}$outside -max [dict get $budget leaf] [get_ports {leaf_valid leaf_data*}]
set_output_delay {*}$outside -min 0 [get_ports {leaf_valid leaf_data*}]
set_input_delay {*}$outside -max [dict get $budget leaf] [get_ports leaf_ready]
set_input_delay {*}$outside -min 0 [get_ports leaf_ready]

# tmax updates
set_input_delay {*}$outside -max [dict get $budget tmax] [get_ports {tmax_valid tmax_data*}]
set_input_delay {*}$outside -min 0 [get_ports {tmax_valid tmax_data*}]
set_output_delay {*}$outside -max [dict get $budget tmax] [get_ports tmax_ready]
set_output_delay {*}$outside -min 0 [get_ports tmax_ready]

# node fill
set_input_delay {*}$outside -max [dict get $budget fill] [get_ports {fill_valid fill_data*}]
set_input_delay {*}$outside -min 0 [get_ports {fill_valid fill_data*}]
set_output_delay {*}$outside -max [dict get $budget fill] [get_ports fill_ready]
set_output_delay {*}$outside -min 0 [get_ports fill_ready]

# miss requests
set_output_delay {*}$outside -max [dict get $budget miss] [get_ports {miss_valid miss_data*}]
set_output_delay {*}$outside -min 0 [get_ports {miss_valid miss_data*}]
set_input_delay {*}$outside -max [dict get $budget miss] [get_ports miss_ready]
set_input_delay {*}$outside -min 0 [get_ports miss_ready]

# reset and scan
set_input_delay {*}$outside -max [dict get $budget control] [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max [dict get $budget control] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The flow leaves scan_en free, but it changes only around shift, which runs
# at 100 MHz. Its paths take ten functional cycles there, so that the flow does
# not buffer the enable tree for 1 GHz.
if {$mode eq "flow"} {
    set_multicycle_path 10 -setup -from [get_ports scan_en]
    # The hold check stays at the launch edge.
    set_multicycle_path 9 -hold -from [get_ports scan_en]
}
