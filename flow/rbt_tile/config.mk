export RBT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RBT_LEVEL := $(RBT_ROOT)/flow/rbt_tile
include $(RBT_ROOT)/flow/common.mk

# DESIGN
export DESIGN_NAME = rbt_tile
export DESIGN_NICKNAME = rbt_tile
RBT_RTL ?= $(RBT_ROOT)/rtl
export VERILOG_FILES = $(shell python3 $(RBT_ROOT)/scripts/rtl_files.py rbt_tile --rtl $(RBT_RTL))
export SDC_FILE = $(RBT_ROOT)/constraints/rbt_tile.sdc
export RBT_SDC = $(SDC_FILE)
ifneq ($(BOXES_PER_CYCLE),)
export VERILOG_TOP_PARAMS = BOXES_PER_CYCLE $(BOXES_PER_CYCLE)
endif

# FLOORPLAN
# Synthesis of the tile gave 7,607 um2 of cells. At 60% that needs 12,679 um2
# of core, which at 1.8:1 is 83.9 x 151.1 um, here rounded to 1,554 sites and
# 560 rows. The die adds 0.54 um at the sides and 1.08 um above and below.
export DIE_AREA = 0 0 84.996 153.360
export CORE_AREA = 0.540 1.080 84.456 152.280
export POST_FLOORPLAN_TCL = $(RBT_LEVEL)/floorplan.tcl
export PDN_TCL = $(RBT_LEVEL)/pdn.tcl

# SCAN
# Chains run through one clock gate's registers at a time. Stitched by place
# alone, most links crossed between gated branches and took a hold buffer.
export RBT_SCAN_BY_GATE = 1

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(RBT_LEVEL)/pins.tcl
# Packed at the stock density, the east half reached 95-100% once the tree
# and its hold buffers were in, and global routing overflowed over the context
# table. Cells are now spread at the lowest density that fits, and the east
# strip is held lower still, since the tree adds most of its cells there.
export PLACE_DENSITY_LB_ADDON = 0.02
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export PRE_GLOBAL_PLACE_TCL = $(RBT_LEVEL)/place_density.tcl
export RBT_EAST_STRIP_UM = 35
export RBT_EAST_STRIP_DENSITY = 78

# CLOCK TREE
export PRE_CTS_TCL = $(RBT_LEVEL)/cts.tcl
export POST_CTS_TCL = $(RBT_LEVEL)/eco.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
