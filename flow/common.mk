# KIT
export PLATFORM = asap7

# LVT comes first, so flops, clock gates and clock buffers are LVT.
# SLVT is for critical paths and must stay at most 35% of cells.
export ASAP7_USE_VT = LVT SLVT

# CORNERS
# Synthesis maps at SS. Repair and reports see both SS and FF in one session.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RBT_SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RBT_FAST_MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(RBT_TYPICAL_MACRO_LIBS)

# SYNTHESIS
# signoff reads the RTL with slang, and so does synthesis.
export SYNTH_HDL_FRONTEND = slang
export YOSYS_FLAGS = -v 3 -m slang

# The stock adder map (FAx1, HAxp5) and the generic ABC pass give slow
# datapaths in ASAP7, so both are left out and ABC maps once, for delay.
export SYNTH_SCRIPT = $(RBT_ROOT)/flow/synth.tcl
export SYNTH_ARGS = -noabc -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export RBT_CLOCK_GATE = ICGx1_ASAP7_75t_L
export RBT_CLOCK_GATE_MIN = 8
export RBT_CLOCK_GATE_MODULES = *

# SCAN
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RBT_ROOT)/flow/scan_stitch.tcl
export RBT_SCAN_ROW_UM = 5

# PLACEMENT
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# CLOCK TREE
# Port budgets follow the built tree, so timing repair waits for the SDC to
# be read again in the level's ECO script.
export SKIP_CTS_REPAIR_TIMING = 1
export RBT_GATE_BUFFER = BUFx2_ASAP7_75t_L
export RBT_GATE_BUFFER_PS = 18
export RBT_GATE_TOLERANCE_PS = 10

# Hold inside a block reads a few ps worse in the top's flat timing.
export HOLD_SLACK_MARGIN = 6
export TNS_END_PERCENT = 100

# REPORTS
export SKIP_REPORT_METRICS = 0
