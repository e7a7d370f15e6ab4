OWN_CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# Each level's routed results. The checks fail while a file is missing.
FINAL_TILE ?= build/rbt_tile/results/asap7/rbt_tile/eco
FINAL_TOP ?= build/rbt_top/results/asap7/rbt_top/eco
FLAT_TILE_NETLIST ?= $(FINAL_TILE)/6_final.v
FLAT_TILE_SPEF ?= $(FINAL_TILE)/6_final.spef
FLAT_TOP_NETLIST ?= $(FINAL_TOP)/6_final.v
FLAT_TOP_SPEF ?= $(FINAL_TOP)/6_final.spef
SLVT_TILE ?= $(FINAL_TILE)/6_final.odb
SLVT_TOP ?= $(FINAL_TOP)/6_final.odb
# seconds for each sta session
OWN_CHECKS_TIMEOUT ?= 3600

FLAT_INPUTS = --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
	--tile-netlist $(FLAT_TILE_NETLIST) --tile-spef $(FLAT_TILE_SPEF) --timeout $(OWN_CHECKS_TIMEOUT)

.PHONY: check-flat-timing check-clock-tree check-slvt

# FLAT TIMING
check-flat-timing:
	cd $(OWN_CHECKS_ROOT) && python3 scripts/check_flat_timing.py $(FLAT_INPUTS) --build build/checks/flat_timing

# CLOCK TREE
check-clock-tree:
	cd $(OWN_CHECKS_ROOT) && python3 scripts/check_clock_tree.py $(FLAT_INPUTS) --build build/checks/clock_tree

# SLVT SHARE
check-slvt:
	cd $(OWN_CHECKS_ROOT) && python3 scripts/check_slvt.py --tile $(SLVT_TILE) --top $(SLVT_TOP) --build build/checks/slvt

# VIEWS AGAINST FLAT TIMING
VIEWS_FLAT_SLOW ?= views/rbt_top/rbt_top_slow.lib
VIEWS_FLAT_FAST ?= views/rbt_top/rbt_top_fast.lib
VIEWS_FLAT_BUILD ?= build/checks/views_flat

.PHONY: check-views-flat
check-views-flat:
	cd $(OWN_CHECKS_ROOT) && python3 scripts/compare_views_flat.py $(FLAT_INPUTS) --slow-view $(VIEWS_FLAT_SLOW) \
		--fast-view $(VIEWS_FLAT_FAST) --build $(VIEWS_FLAT_BUILD)
