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
# The first synthesis gave 8,404 um2 of cells. At 60% that needs 14,006 um2
# of core, which at 1.8:1 is 88.2 x 158.8 um, here rounded to 1,634 sites and
# 588 rows. The die adds 0.54 um at the sides and 1.08 um above and below.
export DIE_AREA = 0 0 89.316 160.920
export CORE_AREA = 0.540 1.080 88.776 159.840
export POST_FLOORPLAN_TCL = $(RBT_LEVEL)/floorplan.tcl
export PDN_TCL = $(RBT_LEVEL)/pdn.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(RBT_LEVEL)/pins.tcl
export PLACE_DENSITY_LB_ADDON = 0.20

# CLOCK TREE
export PRE_CTS_TCL = $(RBT_LEVEL)/cts.tcl
export POST_CTS_TCL = $(RBT_LEVEL)/eco.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
