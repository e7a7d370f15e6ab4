source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE
# With RBT_KEEP_REGISTERS, every register of the RTL stays a flop of its own.
# The canonicalize step sets keep on the flops, which stops opt_merge from
# joining equal registers, and the state machines keep their RTL coding.
set keep_registers [env_var_equals RBT_KEEP_REGISTERS 1]
set coarse_args {}
if { $keep_registers } {
  lappend coarse_args -nofsm
}
set synth_args [env_var_or_empty SYNTH_ARGS]
if { $::env(SYNTH_HIERARCHICAL) } {
  synth -run :fine {*}$coarse_args
  convert_liberty_areas
  keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
  synth -flatten -run coarse:fine {*}$synth_args {*}$coarse_args
} else {
  synth -flatten -run :fine {*}$synth_args {*}$coarse_args
}

# Kept flops are skipped by opt_dff, so their enables and resets are taken
# in here, and the flops kept again until they are mapped.
if { $keep_registers } {
  setattr -unset keep t:\$dff
  opt_dff
  opt_expr
  opt_clean
  setattr -set keep 1 t:\$*dff*
}

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

if { $keep_registers } {
  setattr -unset keep t:\$_*DFF*
  opt_dff
  opt_expr
  opt_clean
  setattr -unset init w:*
}

# Registers take the names of the wires that they drive, for equivalence.
# Kept registers skip opt here, whose opt_merge would still join equal flops.
renames -wire
if { $keep_registers } {
  opt_clean -purge
} else {
  opt -purge
}

# CLOCK GATES
# Each enable that loads at least RBT_CLOCK_GATE_MIN flops in the modules of
# RBT_CLOCK_GATE_MODULES gets one gate. The test pin is tied low here and
# taken over by scan_en at scan insertion. Registers whose enable comes from
# a port keep a mux instead (RBT_CLOCK_GATE_EXCLUDE, patterns of the kept
# modules), because a gate is clocked ahead of its registers and would take
# that time from the port's budget.
foreach pattern [env_var_or_empty RBT_CLOCK_GATE_EXCLUDE] {
  select -assert-min 1 $pattern
  dffunmap -ce-only $pattern
}
clockgate -pos $::env(RBT_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(RBT_CLOCK_GATE_MIN) {*}$::env(RBT_CLOCK_GATE_MODULES)
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$::env(RBT_CLOCK_GATE)

# MAPPING
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
