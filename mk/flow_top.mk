# TOP
TOP_WORK = $(RBT_ROOT)/build/rbt_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/rbt_top/$(FLOW_VARIANT)
TOP_LOGS = $(TOP_WORK)/logs/asap7/rbt_top/$(FLOW_VARIANT)
TOP_REPORTS = $(TOP_WORK)/reports/asap7/rbt_top/$(FLOW_VARIANT)
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/rbt_top/eco
TOP_ECO2_RESULTS = $(TOP_WORK)/results/asap7/rbt_top/eco2
TOP_FLOW = $(RBT_ROOT)/flow/rbt_top
TOP_RTL = $(shell $(PYTHON) $(RBT_ROOT)/scripts/rtl_files.py rbt_top --rtl $(RBT_RTL) 2>/dev/null)

# TILE VIEWS
# The top reads the views that the tile's flow writes. Until they exist it
# reads a placeholder built here from the tile's synthesized netlist and its
# planned outline.
PLACEHOLDER_VIEWS = $(TOP_WORK)/tile_views
# The tile's GDS is merged into the top's.
TILE_VARIANT ?= eco
TOP_TILE_GDS = $(TILE_WORK)/results/asap7/rbt_tile/$(TILE_VARIANT)/6_final.gds
TOP_TILE_VIEWS = $(if $(wildcard $(TILE_VIEWS)/rbt_tile.lef),$(TILE_VIEWS),$(PLACEHOLDER_VIEWS))
# ORFS runs the steps named on one command line in parallel under make -j,
# so its sub-makes are held to one job.
TOP_ORFS = $(ORFS) -j1 DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_WORK) RBT_TILE_VIEWS=$(TOP_TILE_VIEWS) \
	RBT_TILE_GDS=$(TOP_TILE_GDS)

PLACEHOLDER_WORK = $(TOP_WORK)/tile_placeholder
PLACEHOLDER_ORFS = $(ORFS) -j1 DESIGN_CONFIG=$(RBT_ROOT)/flow/rbt_tile/config.mk WORK_HOME=$(PLACEHOLDER_WORK)
PLACEHOLDER_NETLIST = $(PLACEHOLDER_WORK)/results/asap7/rbt_tile/$(FLOW_VARIANT)/1_2_yosys.v
TILE_CONFIG_VALUE = $(shell sed -n 's/^export $(1) = //p' $(RBT_ROOT)/flow/rbt_tile/config.mk)

# The tile is assumed to spend 300 ps of its 350 ps insertion limit inside.
# TILE_PINS_ODB names a database of the tile whose pins are placed (from
# 3_2_place_iop on): the abstract then carries the tile's own pins, which its
# later stages keep, so the top can go ahead of the tile's route.
TILE_PINS_ODB ?=
$(PLACEHOLDER_VIEWS)/rbt_tile.lef: $(TILE_RTL) $(RBT_ROOT)/flow/rbt_tile/config.mk \
		$(RBT_ROOT)/flow/rbt_tile/pins.tcl $(RBT_ROOT)/flow/rbt_tile/pdn.tcl \
		$(RBT_ROOT)/constraints/rbt_tile.sdc $(TOP_FLOW)/tile_placeholder.tcl $(TOP_FLOW)/tile_lef.tcl \
		$(TOP_FLOW)/tile_abstract.tcl $(TILE_PINS_ODB)
	$(PLACEHOLDER_ORFS) clean_synth
	$(PLACEHOLDER_ORFS) $(PLACEHOLDER_NETLIST)
	for corner in fast slow; do \
		$(PLACEHOLDER_ORFS) CORNERS=$$corner RBT_TILE_NETLIST=$(PLACEHOLDER_NETLIST) \
			RBT_TILE_OUT=$(PLACEHOLDER_VIEWS) RBT_TILE_INSERTION_PS=300 \
			RBT_TILE_DIE_AREA="$(call TILE_CONFIG_VALUE,DIE_AREA)" \
			RBT_TILE_CORE_AREA="$(call TILE_CONFIG_VALUE,CORE_AREA)" \
			RBT_TILE_FLOW=$(RBT_ROOT)/flow/rbt_tile RBT_TILE_TOP_FLOW=$(TOP_FLOW) \
			RUN_SCRIPT=$(TOP_FLOW)/tile_placeholder.tcl RUN_LOG_NAME_STEM=placeholder_$$corner run || exit 1; \
	done
	if [ -n "$(TILE_PINS_ODB)" ]; then \
		$(PLACEHOLDER_ORFS) RBT_TILE_PINS_ODB=$(abspath $(TILE_PINS_ODB)) RBT_TILE_OUT=$(PLACEHOLDER_VIEWS) \
			RBT_TILE_TOP_FLOW=$(TOP_FLOW) RUN_SCRIPT=$(TOP_FLOW)/tile_abstract.tcl \
			RUN_LOG_NAME_STEM=placeholder_abstract run || exit 1; \
	fi
	test -s $(PLACEHOLDER_VIEWS)/rbt_tile_fast.lib -a -s $(PLACEHOLDER_VIEWS)/rbt_tile_slow.lib -a -s $@

.PHONY: top-tile-placeholder top-early-netlist top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco top-eco2 top-eco2-image \
	top-check top-check-floorplan top-check-floorplan-early top-image top-route-image top-clean

top-tile-placeholder: $(PLACEHOLDER_VIEWS)/rbt_tile.lef
top-early-netlist: $(TOP_RESULTS)/1_2_yosys.v
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.odb
top-eco: $(TOP_ECO_RESULTS)/6_final.odb
top-eco2: $(TOP_ECO2_RESULTS)/6_final.odb

# The tile is a black box in synthesis, so the netlist needs no tile views,
# and CI can hold it to the top's SDC on its own.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_RTL) $(RBT_ROOT)/scripts/rtl_files.py $(RBT_ROOT)/flow/synth.tcl \
		$(RBT_ROOT)/flow/common.mk $(TOP_FLOW)/canonicalize.tcl
	@test -n "$(TOP_RTL)" || { echo "flow: no RTL hierarchy for rbt_top under rtl/"; exit 1; }
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) $@

$(TOP_RESULTS)/1_synth.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_TILE_VIEWS)/rbt_tile.lef
	$(TOP_ORFS) do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOW)/config.mk \
		$(RBT_ROOT)/constraints/rbt_top.sdc $(TOP_FLOW)/outline.tcl $(TOP_FLOW)/floorplan.tcl \
		$(TOP_FLOW)/macros.tcl $(TOP_FLOW)/pdn.tcl $(RBT_ROOT)/flow/scan_swap.tcl
	cp $(RBT_ROOT)/constraints/rbt_top.sdc $(TOP_RESULTS)/1_synth.sdc
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_2_place_iop.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/scan_stitch.tcl \
		$(TOP_FLOW)/port_registers.tcl
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/3_2_place_iop.odb $(TOP_FLOW)/port_registers.tcl $(TOP_FLOW)/port_release.tcl
	$(TOP_ORFS) do-3_3_place_gp

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# The tree is balanced to the tile's clock latency in its Liberty views.
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/clock_recentre.tcl $(TOP_FLOW)/clock_trunk.tcl \
		$(TOP_FLOW)/clock_trunk_leaves.tcl $(TOP_FLOW)/clock_delays.tcl $(TOP_FLOW)/clock_spine.tcl $(TOP_FLOW)/clock_spine_balance.tcl \
		$(TOP_FLOW)/hold_census.tcl $(TOP_FLOW)/gate_split.tcl $(RBT_ROOT)/flow/clock_balance.tcl \
		$(RBT_ROOT)/flow/clock_gates.tcl \
		$(TOP_TILE_VIEWS)/rbt_tile_slow.lib $(TOP_TILE_VIEWS)/rbt_tile_fast.lib
	$(TOP_ORFS) do-cts

# Timing and congestion are judged at global route, before detailed routing.
# Its thread count is pinned to the run that made the committed figures.
TOP_GRT_CORES ?= 4
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_FLOW)/fastroute.tcl $(TOP_FLOW)/global_route.tcl
	$(TOP_ORFS) NUM_CORES=$(TOP_GRT_CORES) do-5_1_grt

# The detailed router's result depends on its thread count, which is pinned.
TOP_ROUTE_CORES ?= 14
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(TOP_TILE_GDS) $(TOP_FLOW)/final.tcl
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds

# The top's last setup misses are mended on its routed database by the same
# scripted ECO as the tile's (mk/flow.mk), in its own variant; then
# (flow/eco_repair.tcl) clock pins over 50 ps of slew at SS get buffers of
# their own (TT, the sign-off corner of the 60 ps clock slew limit, reads
# lower than SS on every pin of the ninth run), slew is repaired with a 10%
# margin, and hold misses below 5 ps get delay buffers. The whole die is
# then routed again from the guides (flow/eco_route.tcl gives the reason).
TOP_ECO_REPAIR = RBT_ECO_ROUTE=all RBT_ECO_HOLD_TARGET=5 RBT_ECO_CLOCK_SLEW=50 RBT_ECO_CLOCK_BUFFER=BUFx12f_ASAP7_75t_L \
	RBT_ECO_CLOCK_SKIP_MASTER=rbt_tile RBT_ECO_SLEW_MARGIN=10 RBT_ECO_SETUP_MARGIN=3 RBT_ECO_DELAY_CELL=HB1xp67_ASAP7_75t_L \
	NUM_CORES=$(TOP_ROUTE_CORES)
$(TOP_ECO_RESULTS)/6_final.odb: $(TOP_RESULTS)/6_final.odb $(ECO_SCRIPTS)
	$(call ECO_STAGE,$(TOP_RESULTS),$(TOP_ECO_RESULTS),$(TOP_ORFS) FLOW_VARIANT=eco,$(TOP_ECO_REPAIR))

# A second round on the routed ECO database, whose clock buffers now have
# routed wires: the first round's estimate saw those new clock nets without
# wires, and its whole-die route moved setup and hold by 10 to 13 ps at the
# endpoints behind them (runs/rbt_top_eco_run.rst). This round adds no clock
# buffers. It repairs slew with a wider margin and splits wires over 200 um,
# because the extracted crossbar wires read higher than the resizer's
# estimate, and repairs setup to 10 ps and hold to 8 ps. The tiles' inputs
# get 15 ps more hold margin and 50 ps more setup margin than their timing
# view asks for, because flat timing with the routed tile read them up to
# 20 ps worse for hold (+2.37 against -17.30 ps on one path) and 47 ps worse
# for setup (+10.56 against -36.76 ps) where a long wire reaches a tile pin
# with a slow slew that the view's arcs do not see.
TOP_ECO2_REPAIR = RBT_ECO_ROUTE=all RBT_ECO_HOLD_TARGET=8 RBT_ECO_BLOCK_MASTER=rbt_tile \
	RBT_ECO_BLOCK_HOLD_UNCERTAINTY=25 RBT_ECO_BLOCK_SETUP_UNCERTAINTY=80 RBT_ECO_SLEW_MARGIN=25 \
	RBT_ECO_MAX_WIRE=200 RBT_ECO_DESIGN_DONT_USE='*/HB* */BUFx2_* */BUFx3_*' RBT_ECO_SETUP_MARGIN=10 \
	RBT_ECO_DELAY_CELL=HB1xp67_ASAP7_75t_L \
	NUM_CORES=$(TOP_ROUTE_CORES)
$(TOP_ECO2_RESULTS)/6_final.odb: $(TOP_ECO_RESULTS)/6_final.odb $(ECO_SCRIPTS)
	$(call ECO_STAGE,$(TOP_ECO_RESULTS),$(TOP_ECO2_RESULTS),$(TOP_ORFS) FLOW_VARIANT=eco2,$(TOP_ECO2_REPAIR))

# CHECKS
top-check: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(RBT_ROOT)/flow/check.tcl RUN_LOG_NAME_STEM=check_floorplan \
		RBT_CHECK_ODB=$(TOP_RESULTS)/2_floorplan.odb RBT_CHECK_STAGE=floorplan
	$(TOP_ORFS) run RUN_SCRIPT=$(RBT_ROOT)/flow/check.tcl RUN_LOG_NAME_STEM=check_global \
		RBT_CHECK_ODB=$< RBT_CHECK_STAGE=global

top-check-floorplan: $(TOP_RESULTS)/3_3_place_gp.odb
	FLOW_HOME=$(FLOW_HOME) $(RBT_ROOT)/scripts/check_floorplan.py --level rbt_top \
		--config $(TOP_FLOW)/config.mk --odb $<

# CI holds the top to the same targets once its pins are placed and its
# chains stitched, ahead of the timing-driven global placement.
top-check-floorplan-early: $(TOP_RESULTS)/3_2_place_iop.odb
	FLOW_HOME=$(FLOW_HOME) $(RBT_ROOT)/scripts/check_floorplan.py --level rbt_top \
		--config $(TOP_FLOW)/config.mk --odb $<

# The picture is drawn without a display.
top-image: $(TOP_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) RBT_IMAGE_ODB=$< RBT_IMAGE=$(RBT_ROOT)/runs/rbt_top_place.png \
		RBT_IMAGE_DENSITY=true RUN_SCRIPT=$(TOP_FLOW)/image.tcl RUN_LOG_NAME_STEM=image run

top-route-image: $(TOP_RESULTS)/6_final.odb
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) RBT_IMAGE_ODB=$< RBT_IMAGE=$(RBT_ROOT)/runs/rbt_top_route.png \
		RBT_IMAGE_DENSITY=false RUN_SCRIPT=$(TOP_FLOW)/image.tcl RUN_LOG_NAME_STEM=route_image run

top-eco2-image: $(TOP_ECO2_RESULTS)/6_final.odb
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) FLOW_VARIANT=eco2 RBT_IMAGE_ODB=$< RBT_IMAGE=$(RBT_ROOT)/runs/rbt_top_eco2_route.png \
		RBT_IMAGE_DENSITY=false RUN_SCRIPT=$(TOP_FLOW)/image.tcl RUN_LOG_NAME_STEM=route_image run

top-clean:
	rm -rf $(TOP_RESULTS) $(TOP_LOGS) $(TOP_REPORTS) $(TOP_WORK)/objects/asap7/rbt_top/$(FLOW_VARIANT)

# CLOCK REPORT
# The register arrivals of a built tree at SS, by clock source, region and
# port stage (flow/rbt_top/clock_arrivals.tcl, scripts/clock_arrivals.py).
TOP_CLOCK_ODB ?= $(TOP_RESULTS)/4_0_tree.odb
.PHONY: top-clock-report
top-clock-report:
	@test -s $(TOP_CLOCK_ODB) || { echo "top-clock-report: $(TOP_CLOCK_ODB) is missing"; exit 1; }
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/clock_arrivals.tcl RUN_LOG_NAME_STEM=clock_arrivals \
		RBT_ODB=$(abspath $(TOP_CLOCK_ODB)) RBT_OUT=$(TOP_REPORTS)/clock_arrivals.txt > /dev/null
	$(PYTHON) $(RBT_ROOT)/scripts/clock_arrivals.py $(TOP_REPORTS)/clock_arrivals.txt

# TILE CLOCK PINS
# Arrivals of clk at the eight tile clock pins of a routed database at SS
# (flow/rbt_top/tile_clock_pins.tcl), by default the hand-off (ECO) database.
TOP_PINS_ODB ?= $(TOP_ECO_RESULTS)/6_final.odb
.PHONY: top-tile-clock-pins
top-tile-clock-pins:
	@test -s $(TOP_PINS_ODB) || { echo "top-tile-clock-pins: $(TOP_PINS_ODB) is missing"; exit 1; }
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/tile_clock_pins.tcl RUN_LOG_NAME_STEM=tile_clock_pins \
		RBT_ODB=$(abspath $(TOP_PINS_ODB)) RBT_OUT=$(basename $(abspath $(TOP_PINS_ODB)))_tile_clock_pins.txt > /dev/null
	cat $(basename $(abspath $(TOP_PINS_ODB)))_tile_clock_pins.txt
