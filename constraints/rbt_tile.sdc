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
    error "rbt_tile.sdc: unknown mode $mode"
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

# PORT BUDGETS
# Every tile port lands in or leaves a register right behind the east edge,
# while the top's side of each path crosses the spine between a tile and its
# launch or result register. The top takes 550 ps of the cycle and the tile
# 420 ps after 30 ps of uncertainty, since the tile's port registers are on
# the late end of its tree and its inputs carry hold buffers. Shift mode gives
# every port 3 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {$mode eq "shift" ? 3000 : 550}]

# node beats and context
set node_inputs [get_ports {node_valid node_beat node_slot* node_data* node_first node_load_offset node_offset* node_ctx*}]
set_input_delay {*}$outside -max $budget $node_inputs
set_input_delay {*}$outside -min 0 $node_inputs

# tmax updates
set tmax_inputs [get_ports {tmax_valid tmax_slot* tmax_value*}]
set_input_delay {*}$outside -max $budget $tmax_inputs
set_input_delay {*}$outside -min 0 $tmax_inputs

# node results
set result_outputs [get_ports {res_valid res_slot* res_hit* res_order* res_refs* res_offset*}]
set_output_delay {*}$outside -max $budget $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# reset and scan
set control_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max $budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The flow leaves scan_en free, but it changes only around shift, which runs
# at 100 MHz. Its paths take ten functional cycles there, so that the flow does
# not buffer the enable tree for 1 GHz.
if {$mode eq "flow"} {
    set_multicycle_path 10 -setup -from [get_ports scan_en]
    # The hold check stays at the launch edge.
    set_multicycle_path 9 -hold -from [get_ports scan_en]
}
