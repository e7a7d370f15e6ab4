RBT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_VARIANT ?= base
PYTHON ?= python3

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin, so flops map to DFFHQN for the SDFH swap.
# The platform's *xp* also bars the HB delay cells, which hold repair needs
# to fix the scan shift paths with fewer cells.
RBT_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* \
	X*xp*_ASAP7* HAxp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(FLOW_VARIANT) DONT_USE_CELLS='$(RBT_DONT_USE)'

# TILE
TILE_WORK = $(RBT_ROOT)/build/rbt_tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/rbt_tile/$(FLOW_VARIANT)
TILE_LOGS = $(TILE_WORK)/logs/asap7/rbt_tile/$(FLOW_VARIANT)
TILE_REPORTS = $(TILE_WORK)/reports/asap7/rbt_tile/$(FLOW_VARIANT)
TILE_FLOW = $(RBT_ROOT)/flow/rbt_tile
# The tile's recorded layout was built on 6 threads, and a run repeats
# exactly only at the same count.
TILE_NUM_CORES ?= 6
# Its detailed route, the longest step, runs on 12 threads, with nothing
# beside it.
TILE_ROUTE_CORES ?= 12
# ORFS runs the steps named on one command line in parallel under make -j,
# so its sub-makes are held to one job.
TILE_ORFS = $(ORFS) -j1 NUM_CORES=$(TILE_NUM_CORES) DESIGN_CONFIG=$(TILE_FLOW)/config.mk WORK_HOME=$(TILE_WORK)
RBT_RTL ?= $(RBT_ROOT)/rtl
TILE_RTL = $(shell $(PYTHON) $(RBT_ROOT)/scripts/rtl_files.py rbt_tile --rtl $(RBT_RTL) 2>/dev/null)

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-views tile-image tile-check tile-clean

tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_RESULTS)/3_place.odb
tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-grt: $(TILE_RESULTS)/5_1_grt.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-final: $(TILE_RESULTS)/6_final.odb

# Each stage depends on its own scripts, so a change restarts the flow there.
# Synthesis takes its clock period from ABC_CLOCK_PERIOD_IN_PS, so the SDC is
# read again from the floorplan on, and a change to it restarts there.
$(TILE_RESULTS)/1_synth.odb: $(TILE_RTL) $(RBT_ROOT)/scripts/rtl_files.py \
		$(RBT_ROOT)/flow/synth.tcl $(RBT_ROOT)/flow/common.mk $(TILE_FLOW)/config.mk
	@test -n "$(TILE_RTL)" || { echo "flow: no RTL hierarchy for rbt_tile under rtl/"; exit 1; }
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) synth

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_FLOW)/config.mk \
		$(RBT_ROOT)/constraints/rbt_tile.sdc $(TILE_FLOW)/floorplan.tcl $(TILE_FLOW)/pdn.tcl \
		$(RBT_ROOT)/flow/scan_swap.tcl
	cp $(RBT_ROOT)/constraints/rbt_tile.sdc $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_ORFS) do-1_synth do-floorplan

$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_FLOW)/pins.tcl \
		$(RBT_ROOT)/flow/scan_stitch.tcl $(TILE_FLOW)/place_density.tcl
	$(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/3_3_place_gp.odb
	$(TILE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_FLOW)/cts.tcl $(TILE_FLOW)/eco.tcl
	$(TILE_ORFS) do-cts

# Timing is judged at global route, before the long detailed route starts.
# The stage first buffers far clock pins (flow/rbt_tile/global_route.tcl).
# The routed second layout then still missed the limits that its ECO had to
# mend with a second whole-tile route: 45 scan enable pins over the slew
# limit at SS, by up to 17%, and hold by 1.23 ps at FF in the flow's final
# report, 5.34 ps at global route. So the stage's repairs keep a 20% slew
# margin and a hold margin of 12 ps (6 ps in the tree step), so that the ECO
# after the route finds nothing to repair and the tile is routed once.
TILE_GRT_SETTINGS = PRE_GLOBAL_ROUTE_TCL=$(TILE_FLOW)/global_route.tcl RBT_GRT_CLOCK_SLEW=40 \
	RBT_GRT_CLOCK_BUFFER=BUFx12f_ASAP7_75t_L SLEW_MARGIN=20 HOLD_SLACK_MARGIN=12
$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb $(TILE_FLOW)/global_route.tcl $(RBT_ROOT)/flow/clock_pins.tcl
	$(TILE_ORFS) $(TILE_GRT_SETTINGS) do-5_1_grt

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb
	$(TILE_ORFS) NUM_CORES=$(TILE_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TILE_RESULTS)/6_final.odb: $(TILE_RESULTS)/5_route.odb
	$(TILE_ORFS) do-finish
	$(TILE_ORFS) do-gds

# The last setup misses are mended on the routed database by a scripted ECO
# of its own variant, which writes the final report, netlist, SPEF and GDS
# again. Its 6_final files are the level's hand-off. ECO_STAGE takes the
# routed results folder, the ECO's folder and the ORFS command of its variant;
# a fourth argument, the repair ECO's settings, adds flow/eco_repair.tcl.
ECO_SCRIPTS = $(RBT_ROOT)/flow/clock_pins.tcl $(RBT_ROOT)/flow/eco_final.tcl $(RBT_ROOT)/flow/eco_apply.tcl $(RBT_ROOT)/flow/eco_load.tcl \
	$(RBT_ROOT)/flow/eco_repair.tcl $(RBT_ROOT)/flow/eco_route.tcl
define ECO_STAGE
	rm -rf $(2) && mkdir -p $(2)
	for suffix in odb sdc spef; do cp $(1)/6_final.$$suffix $(2)/6_0_routed.$$suffix; done
	cp $(1)/1_2_yosys.v $(1)/5_route.sdc $(1)/clock_period.txt $(2)/
	$(3) run RUN_SCRIPT=$(RBT_ROOT)/flow/eco_final.tcl RUN_LOG_NAME_STEM=6_0_eco \
		RBT_ECO_ODB=6_0_routed.odb RBT_ECO_SDC=6_0_routed.sdc RBT_ECO_SETUP_MARGIN=5 RBT_ECO_HOLD_MARGIN=10
	$(3) run RUN_SCRIPT=$(RBT_ROOT)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=6_0_apply \
		RBT_ECO_ODB=6_0_routed.odb RBT_ECO_SDC=6_0_routed.sdc
	$(if $(4),$(3) run RUN_SCRIPT=$(RBT_ROOT)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_repair \
		RBT_ECO_ODB=6_1_fill.odb RBT_ECO_SDC=6_1_fill.sdc RBT_ECO_SPEF=6_0_routed.spef $(4))
	$(3) do-6_final.sdc do-6_report
	$(3) do-gds
endef
TILE_ECO_RESULTS = $(TILE_WORK)/results/asap7/rbt_tile/eco
TILE_ECO_ORFS = $(TILE_ORFS) FLOW_VARIANT=eco
# The tile's ECO checks the routed database, with its SPEF, against the
# limits that the global route stage repairs to: clock pins over 50 ps of
# slew at SS, any slew violation and hold below 5 ps. It mends what it
# finds with the same kinds of buffers (slew with a 10% margin) and then
# routes the whole tile again from the guides, on the route's thread count:
# a route of the changed nets beside the others' wires stopped on pins
# without access (DRT-1231) three times, and a route of the changed nets
# alone with the others held (RBT_ECO_ROUTE=held) left spacing violations
# that the router does not see (flow/eco_route.tcl). On the third layout it
# found nothing to mend (runs/rbt_tile_third_layout.rst), and only its cell
# swaps for setup changed the database.
TILE_ECO_REPAIR = RBT_ECO_CLOCK_SLEW=50 RBT_ECO_CLOCK_BUFFER=BUFx12f_ASAP7_75t_L \
	RBT_ECO_SLEW_MARGIN=10 RBT_ECO_HOLD_TARGET=5 RBT_ECO_SETUP_MARGIN=3 \
	RBT_ECO_DELAY_CELL=HB1xp67_ASAP7_75t_L RBT_ECO_ROUTE=all NUM_CORES=$(TILE_ROUTE_CORES)
$(TILE_ECO_RESULTS)/6_final.odb: $(TILE_RESULTS)/6_final.odb $(ECO_SCRIPTS)
	$(call ECO_STAGE,$(TILE_RESULTS),$(TILE_ECO_RESULTS),$(TILE_ECO_ORFS),$(TILE_ECO_REPAIR))

.PHONY: tile-eco
tile-eco: $(TILE_ECO_RESULTS)/6_final.odb

# Views for the top: TILE_VIEW_STAGE=3_place TILE_VIEW_VARIANT=base lets the top start before the
# tile is routed.
TILE_VIEW_STAGE ?= 6_final
TILE_VIEW_VARIANT ?= eco
TILE_VIEWS = $(TILE_WORK)/views
# A view replaces the old one only when its content changed, so that the top
# restarts from the stage that reads it and no earlier.
tile-views: $(TILE_WORK)/results/asap7/rbt_tile/$(TILE_VIEW_VARIANT)/$(TILE_VIEW_STAGE).odb
	rm -rf $(TILE_VIEWS).new
	for corner in slow fast typical; do \
		$(TILE_ORFS) run RUN_SCRIPT=$(RBT_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			RBT_VIEW_ODB=$< RBT_VIEW_CORNER=$$corner RBT_VIEW_DIR=$(TILE_VIEWS).new > /dev/null || exit 1; \
	done
	mkdir -p $(TILE_VIEWS)
	for file in $(TILE_VIEWS).new/*; do \
		cmp -s $$file $(TILE_VIEWS)/$$(basename $$file) || cp $$file $(TILE_VIEWS)/; \
	done
	ls -l $(TILE_VIEWS)

# The picture is drawn without a display.
TILE_IMAGE_STAGE ?= 5_route
TILE_IMAGE ?= $(RBT_ROOT)/runs/rbt_tile_route.png
tile-image: $(TILE_RESULTS)/$(TILE_IMAGE_STAGE).odb
	QT_QPA_PLATFORM=offscreen $(TILE_ORFS) RBT_IMAGE_ODB=$< RBT_IMAGE=$(TILE_IMAGE) \
		RUN_SCRIPT=$(TILE_FLOW)/image.tcl RUN_LOG_NAME_STEM=image run

tile-check: $(TILE_RESULTS)/3_3_place_gp.odb
	$(TILE_ORFS) run RUN_SCRIPT=$(RBT_ROOT)/flow/check.tcl RUN_LOG_NAME_STEM=check_floorplan \
		RBT_CHECK_ODB=$(TILE_RESULTS)/2_floorplan.odb RBT_CHECK_STAGE=floorplan
	$(TILE_ORFS) run RUN_SCRIPT=$(RBT_ROOT)/flow/check.tcl RUN_LOG_NAME_STEM=check_global \
		RBT_CHECK_ODB=$< RBT_CHECK_STAGE=global
	mkdir -p $(TILE_WORK)/ci
	cp $< $(TILE_WORK)/ci/placed.odb

tile-check-floorplan: $(TILE_RESULTS)/3_3_place_gp.odb
	FLOW_HOME=$(FLOW_HOME) $(RBT_ROOT)/scripts/check_floorplan.py --level rbt_tile \
		--config $(TILE_FLOW)/config.mk --odb $< --synth $(TILE_RESULTS)/1_synth.odb

tile-clean:
	rm -rf $(TILE_WORK)/results/asap7/rbt_tile/$(FLOW_VARIANT) $(TILE_LOGS) $(TILE_REPORTS) \
		$(TILE_WORK)/objects/asap7/rbt_tile/$(FLOW_VARIANT)

# CI
# The tile's flow through global placement, its constraint, macro and supply
# checks, and the floorplan and scan targets.
.PHONY: ci-flow check-floorplan tile-check-floorplan tile-timing
ci-flow: tile-check
check-floorplan: tile-check-floorplan

# REPORTS
TILE_STAGE ?= 3_place
tile-timing: $(TILE_RESULTS)/$(TILE_STAGE).odb
	$(TILE_ORFS) run RUN_SCRIPT=$(RBT_ROOT)/flow/report.tcl RUN_LOG_NAME_STEM=timing_$(TILE_STAGE) \
		RBT_REPORT_ODB=$< > /dev/null
	@grep -E "^(worst slack|tns|cells|Design area)" $(TILE_LOGS)/timing_$(TILE_STAGE).log
