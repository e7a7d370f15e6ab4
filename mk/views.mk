# HAND-OFF VIEWS
# These targets write each level's views from its database as it stands and
# never run the flow, whose stages would start again from synthesis on any
# newer checkout.
VIEWS_WORK = $(RBT_ROOT)/build/views
VIEWS_CORES ?= 3
VIEWS_CORNERS = slow fast typical
VIEWS_MODES = func shift
VIEWS_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
VIEWS_LEVELS = rbt_tile rbt_top

VIEWS_ODB_rbt_tile ?= $(TILE_ECO_RESULTS)/6_final.odb
VIEWS_ODB_rbt_top ?= $(TOP_ECO_RESULTS)/6_final.odb
VIEWS_CONFIG_rbt_tile = $(TILE_FLOW)/config.mk
VIEWS_CONFIG_rbt_top = $(TOP_FLOW)/config.mk
VIEWS_SETTINGS_rbt_tile =
# The top's flow times TT with the kit's SRAM views alone, so its typical
# session adds the tile's typical view.
VIEWS_SETTINGS_rbt_top = RBT_TYPICAL_MACRO_LIBS='$$(ADDITIONAL_LIBS) $(TILE_VIEWS)/rbt_tile_typical.lib'

VIEWS_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(VIEWS_CORES) FLOW_VARIANT=views DONT_USE_CELLS='$(RBT_DONT_USE)'
VIEWS_RUN = $(VIEWS_ORFS) DESIGN_CONFIG=$(VIEWS_CONFIG_$*) WORK_HOME=$(VIEWS_WORK)/$*/work \
	RBT_VIEW_ODB=$(VIEWS_ODB_$*) $(VIEWS_SETTINGS_$*)
VIEWS_LOGS = $(VIEWS_WORK)/$*/work/logs/asap7/$*/views

.PHONY: views views-check views-update $(foreach level,$(VIEWS_LEVELS),views-$(level) views-$(level)-timing \
	views-$(level)-layout views-update-$(level) views-check-$(level))

views: $(foreach level,$(VIEWS_LEVELS),views-$(level))
views-update: $(foreach level,$(VIEWS_LEVELS),views-update-$(level))
views-check: $(foreach level,$(VIEWS_LEVELS),views-check-$(level))

$(foreach level,$(VIEWS_LEVELS),views-$(level)): views-%: views-%-timing views-%-layout

# TIMING VIEWS
# Liberty, one session a corner, and the abstract from the slow one; then
# the SDC of each mode, and the netlists from the func session.
$(foreach level,$(VIEWS_LEVELS),views-$(level)-timing): views-%-timing:
	@test -s $(VIEWS_ODB_$*) || { echo "views: $(VIEWS_ODB_$*) is missing"; exit 1; }
	rm -rf $(VIEWS_WORK)/$*/raw
	mkdir -p $(VIEWS_WORK)/$*/raw
	for corner in $(VIEWS_CORNERS); do \
		$(VIEWS_RUN) RBT_VIEW_DIR=$(VIEWS_WORK)/$*/raw RBT_VIEW_CORNER=$$corner \
			RUN_SCRIPT=$(RBT_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner run > /dev/null \
			|| { tail -20 $(VIEWS_LOGS)/views_$$corner.log; exit 1; }; \
		$(PYTHON) $(RBT_ROOT)/scripts/views_stamp.py $(VIEWS_WORK)/$*/raw/$*_$$corner.lib \
			$(VIEWS_WORK)/$*/$*_$$corner.lib || exit 1; \
	done
	$(PYTHON) $(RBT_ROOT)/scripts/views_stamp.py $(VIEWS_WORK)/$*/raw/$*.lef $(VIEWS_WORK)/$*/$*.lef \
		--tech-lef $(VIEWS_TECH_LEF)
	for mode in $(VIEWS_MODES); do \
		$(VIEWS_RUN) RBT_VIEW_DIR=$(VIEWS_WORK)/$* RBT_VIEW_MODE=$$mode \
			RUN_SCRIPT=$(RBT_ROOT)/flow/views_mode.tcl RUN_LOG_NAME_STEM=views_$$mode run > /dev/null \
			|| { tail -20 $(VIEWS_LOGS)/views_$$mode.log; exit 1; }; \
		test -s $(VIEWS_WORK)/$*/$*_$$mode.sdc || exit 1; \
	done
	test -s $(VIEWS_WORK)/$*/$*.v -a -s $(VIEWS_WORK)/$*/$*.pg.v

# LAYOUT VIEWS
# GDS and SPEF as the flow wrote them beside the database. The top's GDS
# holds the tiles' layout, and the kit's SRAMs have none, so they stay empty
# cells. The kit has one extraction rule set, so every corner gets the same
# SPEF.
$(foreach level,$(VIEWS_LEVELS),views-$(level)-layout): views-%-layout:
	@for suffix in gds spef; do \
		test -s $(basename $(VIEWS_ODB_$*)).$$suffix \
			|| { echo "views: no $$suffix beside $(VIEWS_ODB_$*)"; exit 1; }; \
	done
	mkdir -p $(VIEWS_WORK)/$*
	cp $(basename $(VIEWS_ODB_$*)).gds $(VIEWS_WORK)/$*/$*.gds
	for corner in $(VIEWS_CORNERS); do \
		cp $(basename $(VIEWS_ODB_$*)).spef $(VIEWS_WORK)/$*/$*_$$corner.spef || exit 1; \
	done

# COMMITTED VIEWS
$(foreach level,$(VIEWS_LEVELS),views-update-$(level)): views-update-%:
	@for file in $*.lef $(foreach corner,$(VIEWS_CORNERS),$*_$(corner).lib); do \
		test -s $(VIEWS_WORK)/$*/$$file || { echo "views: no $(VIEWS_WORK)/$*/$$file"; exit 1; }; \
	done
	mkdir -p $(RBT_ROOT)/views/$*
	cp $(VIEWS_WORK)/$*/$*.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/$*/$*_$(corner).lib) $(RBT_ROOT)/views/$*/

# LEF CHECK
# The abstract is read into an empty database, and its pins are held to the
# edges of the interface note's port tables and to the planned layers. The
# tile's port table gives no edge, so the plan's east edge is named here.
VIEWS_CHECK_LEF_rbt_tile ?= $(VIEWS_WORK)/rbt_tile/rbt_tile.lef
VIEWS_CHECK_LEF_rbt_top ?= $(VIEWS_WORK)/rbt_top/rbt_top.lef
VIEWS_CHECK_ARGS_rbt_tile = --table "Tile ports" --edge east --layers east=M4,M6 \
	--supply-layer M6 --obstructions M1,M2,M3,M4,M5,M6
VIEWS_CHECK_ARGS_rbt_top = --table "Top-level ports" --layers west=M4,M6 north=M5,M7 south=M5,M7 \
	--supply-layer M9 --obstructions M1,M2,M3,M4,M5,M6,M7,M8,M9

$(foreach level,$(VIEWS_LEVELS),views-check-$(level)): views-check-%:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(RBT_ROOT)/scripts/views_check.py $(VIEWS_CHECK_LEF_$*) \
		--tech-lef $(VIEWS_TECH_LEF) --macro $* --interface $(RBT_ROOT)/doc/interface.rst \
		--middle clk $(VIEWS_CHECK_ARGS_$*)
