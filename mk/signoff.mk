# SIGN-OFF
# make signoff builds each level to GDS, the tile first, writes the tile's
# views for the top, runs the signoff command whole on each level and then the
# project's own checks. Every step runs even when an earlier one fails, and the
# summary lists each with its status.

.PHONY: signoff signoff-step signoff-tile signoff-top signoff-build-tile signoff-build-top \
	check-floorplan-final

SIGNOFF_LOG := $(BUILD)/signoff_summary
SIGNOFF_JOBS ?= 8

# The scan checks read the final databases.
signoff: export CHECKS_TILE_ODB = build/rbt_tile/results/asap7/rbt_tile/eco/6_final.odb
signoff: export CHECKS_TOP_ODB = build/rbt_top/results/asap7/rbt_top/eco/6_final.odb
signoff:
	@mkdir -p $(SIGNOFF_LOG)
	@rm -f $(SIGNOFF_LOG)/results
	-@$(MAKE) --no-print-directory signoff-step STEP=signoff-build-tile
	-@$(MAKE) --no-print-directory signoff-step STEP=signoff-tile
	-@$(MAKE) --no-print-directory signoff-step STEP=signoff-build-top
	-@$(MAKE) --no-print-directory signoff-step STEP=signoff-top
	-@$(MAKE) --no-print-directory signoff-step STEP=check-flat-timing
	-@$(MAKE) --no-print-directory signoff-step STEP=check-clock-tree
	-@$(MAKE) --no-print-directory signoff-step STEP=check-slvt
	-@$(MAKE) --no-print-directory signoff-step STEP=check-floorplan-final
	-@$(MAKE) --no-print-directory signoff-step STEP=check-scan-tile
	-@$(MAKE) --no-print-directory signoff-step STEP=check-scan-top
	-@$(MAKE) --no-print-directory signoff-step STEP=check-xprop
	@echo "== summary"
	@cat $(SIGNOFF_LOG)/results
	@for name in rbt_tile rbt_top; do \
	  verdict=$$(tail -n 1 $(SIGNOFF_LOG)/$$name.log 2>/dev/null); \
	  echo "$$name: $${verdict:-no verdict}"; \
	done
	@failed=$$(grep -c ' fail$$' $(SIGNOFF_LOG)/results || true); \
	echo "$$(grep -c ' pass$$' $(SIGNOFF_LOG)/results || true) passed, $$failed failed"; \
	test "$$failed" -eq 0

signoff-step:
	@echo "== $(STEP)"
	@if $(MAKE) --no-print-directory $(STEP); then echo "$(STEP) pass" >> $(SIGNOFF_LOG)/results; \
	else echo "$(STEP) fail" >> $(SIGNOFF_LOG)/results; fi

# LEVELS
signoff-build-tile:
	$(MAKE) --no-print-directory tile-final
	$(MAKE) --no-print-directory tile-eco
	$(MAKE) --no-print-directory tile-views
	$(MAKE) --no-print-directory views-rbt_tile

signoff-build-top:
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory top-eco
	$(MAKE) --no-print-directory views-rbt_top

# The step passes only on SIGNOFF PASS. OPEN (every miss listed in
# signoff/pending) is still a failed step here.
signoff-tile:
	@mkdir -p $(SIGNOFF_LOG)
	signoff run signoff/rbt_tile.toml -j $(SIGNOFF_JOBS) 2>&1 | tee $(SIGNOFF_LOG)/rbt_tile.log
	@tail -n 1 $(SIGNOFF_LOG)/rbt_tile.log | grep -q "SIGNOFF PASS"

signoff-top:
	@mkdir -p $(SIGNOFF_LOG)
	signoff run signoff/rbt_top.toml -j $(SIGNOFF_JOBS) 2>&1 | tee $(SIGNOFF_LOG)/rbt_top.log
	@tail -n 1 $(SIGNOFF_LOG)/rbt_top.log | grep -q "SIGNOFF PASS"

# FLOORPLAN TARGETS ON THE FINAL DATABASES
check-floorplan-final: $(TILE_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.odb
	FLOW_HOME=$(FLOW_HOME) $(RBT_ROOT)/scripts/check_floorplan.py --level rbt_tile \
		--config $(TILE_FLOW)/config.mk --odb $(TILE_ECO_RESULTS)/6_final.odb --synth $(TILE_RESULTS)/1_synth.odb
	FLOW_HOME=$(FLOW_HOME) $(RBT_ROOT)/scripts/check_floorplan.py --level rbt_top \
		--config $(TOP_FLOW)/config.mk --odb $(TOP_ECO_RESULTS)/6_final.odb
