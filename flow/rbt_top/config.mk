export RBT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RBT_LEVEL := $(RBT_ROOT)/flow/rbt_top
include $(RBT_ROOT)/flow/common.mk

# DESIGN
export DESIGN_NAME = rbt_top
export DESIGN_NICKNAME = rbt_top
RBT_RTL ?= $(RBT_ROOT)/rtl
export VERILOG_FILES = $(shell python3 $(RBT_ROOT)/scripts/rtl_files.py rbt_top --rtl $(RBT_RTL))
export SDC_FILE = $(RBT_ROOT)/constraints/rbt_top.sdc
export RBT_SDC = $(SDC_FILE)
ifneq ($(BOXES_PER_CYCLE),)
export VERILOG_TOP_PARAMS = BOXES_PER_CYCLE $(BOXES_PER_CYCLE)
endif

# MACROS
# The tile is a black box in synthesis. Placement and timing read its views
# from the tile's own flow once they exist, and the placeholder built in the
# top's folder until then. Its Liberty stays out of LIB_FILES, so that a new
# tile view does not start the top's synthesis again.
RBT_KIT_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_64x256
RBT_TILE_VIEWS ?= $(if $(wildcard $(RBT_ROOT)/build/rbt_tile/views/rbt_tile.lef),$(RBT_ROOT)/build/rbt_tile/views,$(RBT_ROOT)/build/rbt_top/tile_views)
export RBT_TILE_VIEWS
export SYNTH_BLACKBOXES = rbt_tile
export SYNTH_CANONICALIZE_TCL = $(RBT_LEVEL)/canonicalize.tcl
export ADDITIONAL_LEFS = $(foreach macro,$(RBT_KIT_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
	$(RBT_TILE_VIEWS)/rbt_tile.lef
export ADDITIONAL_LIBS = $(foreach macro,$(RBT_KIT_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export RBT_SLOW_MACRO_LIBS = $(ADDITIONAL_LIBS) $(RBT_TILE_VIEWS)/rbt_tile_slow.lib
export RBT_FAST_MACRO_LIBS = $(ADDITIONAL_LIBS) $(RBT_TILE_VIEWS)/rbt_tile_fast.lib
export RBT_TYPICAL_MACRO_LIBS = $(ADDITIONAL_LIBS)
# The kit's SRAMs have no layout, so they stay empty cells in the GDS.
RBT_TILE_GDS ?= $(RBT_ROOT)/build/rbt_tile/results/asap7/rbt_tile/eco/6_final.gds
export ADDITIONAL_GDS = $(RBT_TILE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*

# SYNTHESIS
# The output ports' skid buffers load their data on the port's ready. A clock
# gate there took 450 ps of input budget and the gate's early clock, and
# failed setup by 683 ps after the tree (runs/rbt_top_route.rst).
export RBT_CLOCK_GATE_EXCLUDE = *.u_miss_port *.u_leaf_port
# Every register of the RTL leaves synthesis as a flop of its own, under its
# own name. Merged copies (the lanes' update and push rays, the bands' grant
# and lost rays), the reciprocal's widened array and the feeder's read
# pointer taken into its memory left 3,361 of 25,209 registers unmatched to
# the RTL (runs/rbt_top_sixth_run.rst).
export RBT_KEEP_REGISTERS = 1

# FLOORPLAN
# outline.tcl derives the die from the tile's outline, the channels between
# tiles, the spine's logic channels (west, lane, east) and the end strips.
export PRE_FLOORPLAN_TCL = $(RBT_LEVEL)/outline.tcl
export RBT_TILE_CHANNEL = 5.4
# The spine's logic channels hold both facing pin edges (tile and node bank,
# stack macros and lane). At 10.8, 21.6 and 10.8 um the fifth run's global
# route overflowed in the west and lane channels (runs/rbt_top_fifth_run.rst).
export RBT_SPINE_CHANNELS = 16.2 37.8 16.2
export RBT_END_HEIGHT = 57.24
export RBT_CORE_MARGIN = 1.08
export POST_FLOORPLAN_TCL = $(RBT_LEVEL)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(RBT_LEVEL)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(RBT_LEVEL)/pdn.tcl

# SCAN
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RBT_LEVEL)/scan_stitch.tcl
# Chains run through one clock branch's registers at a time. Stitched by
# location alone, nearly every link crossed branches, and the tree's repair
# took 15,019 hold buffers; by branch it took 1,290 (runs/rbt_top_fifth_run.rst).
export RBT_SCAN_BY_GATE = 1
# The scan input stages pass scan_in to the tiles in shift as well.
export RBT_SCAN_EXCLUDE = scan_in_stage*

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(RBT_LEVEL)/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(RBT_LEVEL)/port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(RBT_LEVEL)/port_release.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
# The wider spine lowers the placer's density bound. At 0.20 over it (0.386)
# a lane's tag copies spread 350 um along the east channel, and the stack
# read missed by 1.1 ns at global placement; at 0.25 (0.436, as with the
# narrower spine) the worst register path there was -4.2 ps
# (runs/rbt_top_sixth_run.rst).
export PLACE_DENSITY_LB_ADDON = 0.25
# Depth of the soft blockages in front of the SRAM pin edges (macros.tcl)
export RBT_SRAM_ESCAPE_UM = 4

# CLOCK TREE
# With the old scheduler, setup repair on 10% of 4,453 failing endpoints ran
# 20 minutes without moving the worst slack (runs/rbt_top_place.rst). The
# band-local scheduler left three path groups worse than -50 ps at placement
# (runs/rbt_top_loop6.rst), so the tree step repairs setup again, on the
# worst 10% of the failing endpoints.
export TNS_END_PERCENT = 10
export RBT_SETUP_REPAIR = 1
# Global route repairs slew, setup and hold on its own parasitics. Without
# it the sixth run's first trial left 630 slew and 402 setup violations at
# global route, with no overflow to lose (runs/rbt_top_sixth_run.rst).
export SKIP_INCREMENTAL_REPAIR = 0
export RBT_TRUNK_BUFFER = BUFx24_ASAP7_75t_L
export PRE_CTS_TCL = $(RBT_LEVEL)/cts.tcl
# The registers' clock runs from a buffer at the pin through a designed trunk
# along the spine to eight bands, each with a tap for its ungated registers
# and one for its clock gates (clock_spine.tcl, clock_spine_balance.tcl).
# Before repair, the tree builder's own H-tree left every register 537.4 to
# 699.0 ps at SS, and with its root delay chain removed 429.2 to 609.4 ps;
# the spine, 528.5 to 632.2 ps, with 3,317 hold endpoints below zero against
# 6,695, and with each gate tap one buffer ahead of its band's register tap,
# 509.6 to 611.2 ps and 3,265 (runs/rbt_top_eighth_run.rst).
export RBT_CLOCK_SPINE_BANDS = 8
export RBT_CLOCK_SPINE_GATES_EARLY = 1
# Stock clustering grouped clock gates up to 307 um across and buffered the
# tree every 46 um, and the ungated registers arrived at 602.6 ps. With
# macro clusters of 40 um and 100 um between buffers they arrive at 531.4 ps,
# and the balanced tile trunk at 287 ps (runs/rbt_top_sixth_run.rst).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -macro_clustering_max_diameter 40 -distance_between_buffers 100
# Clock gates whose registers spread over more than 40 um of height get a
# copy for each further strip of at least 8 registers (gate_split.tcl). The
# tree then needs less delay at its root: registers at 606.1 ps against
# 650.7 ps, setup -5.7 ps and hold -7.0 ps after repair
# (runs/rbt_top_fifth_run.rst).
export RBT_GATE_SPLIT_UM = 40
export RBT_GATE_SPLIT_MIN = 8
export POST_CTS_TCL = $(RBT_LEVEL)/eco.tcl
# Tree buffers that the legalizer left more than RBT_CLOCK_RECENTRE_UM
# further from their farthest load than the best free point can go to that
# point before any arrival is measured (clock_recentre.tcl). Trials stopped
# before repair (RBT_CTS_TRIAL = 1) disagree: on the tenth run's placement it
# took the worst register-to-register setup from -42.3 to -9.9 ps, on the
# eleventh run's from -28.3 to -38.1 ps with the latest register from 671.0
# to 699.6 ps (runs/rbt_top_eleventh_run.rst), so it is off.
export RBT_CLOCK_RECENTRE_UM = 0
# SRAM clock pins join an ungated leaf within this reach whose registers
# arrive nearest the registers' mean (eco.tcl).
export RBT_SRAM_CLOCK_REACH_UM = 60

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(RBT_LEVEL)/fastroute.tcl
# The last few overflowing cells are left to the detailed router rather than
# to an hour of extra global-route iterations.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(RBT_LEVEL)/global_route.tcl
# Global route alone keeps more of M2 and M3 back and less of M4 to M7, so
# that the detailed router has room for pin access on M2 and M3: the eighth
# run's first detailed-route iteration left two thirds of its violations
# there. On the same tree this cut the global demand on M2 by 38% and on M3
# by 28%, with no overflow (runs/rbt_top_ninth_run.rst).
export RBT_GRT_ADJUSTMENTS = M2 0.6 M3 0.45 M4 0.15 M5 0.15 M6 0.15 M7 0.15
# The kit has no antenna rules, and the repair's own global route loses the
# routing of a congested design (EST-0005 right after it).
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# A top whose detailed route has not converged after 20 iterations has a
# placement or congestion problem to mend, which more iterations do not.
export DETAILED_ROUTE_END_ITERATION = 20

# FINISH
export PRE_FINAL_REPORT_TCL = $(RBT_LEVEL)/final.tcl
