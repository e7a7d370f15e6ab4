# CI: the checks that run on every landing, in three lanes side by side.

.PHONY: ci ci-lane-bench ci-lane-tile ci-lane-top ci-step ci-signoff-tile ci-signoff-top ci-early-tile ci-early-top

CI_LOG := $(BUILD)/ci

ci:
	@mkdir -p $(CI_LOG)
	@rm -f $(CI_LOG)/results $(CI_LOG)/*.log
	-@$(MAKE) --no-print-directory -j3 ci-lane-bench ci-lane-tile ci-lane-top
	@passed=$$(grep -c ' pass$$' $(CI_LOG)/results || true); \
	failed=$$(grep -c ' fail$$' $(CI_LOG)/results || true); \
	cat $(CI_LOG)/results; \
	echo "$$passed passed, $$failed failed"; \
	test "$$failed" -eq 0

ci-lane-bench:
	-@$(MAKE) --no-print-directory ci-step STEP=model-test
	-@$(MAKE) --no-print-directory ci-step STEP=unit-tests
	-@$(MAKE) --no-print-directory ci-step STEP=check-xprop
	-@$(MAKE) --no-print-directory ci-step STEP=ci-signoff-tile
	-@$(MAKE) --no-print-directory ci-step STEP=ci-signoff-top

ci-lane-tile:
	-@$(MAKE) --no-print-directory ci-step STEP=ci-flow
	-@$(MAKE) --no-print-directory ci-step STEP=ci-early-tile
	-@$(MAKE) --no-print-directory ci-step STEP=check-floorplan

ci-lane-top:
	-@$(MAKE) --no-print-directory ci-step STEP=ci-early-top
	-@$(MAKE) --no-print-directory ci-step STEP=top-check-floorplan-early

# Each step logs to a file of its own, so the lanes do not interleave, and
# records its exit status, so one failure does not hide the rest. A failed
# step's log ends are printed.
ci-step:
	@echo "== $(STEP) started $$(date +%T)"
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(STEP) > $(CI_LOG)/$(STEP).log 2>&1; then \
	  echo "$(STEP) pass" >> $(CI_LOG)/results; \
	  echo "== $(STEP) pass in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "$(STEP) fail" >> $(CI_LOG)/results; \
	  echo "== $(STEP) FAIL in $$(( $$(date +%s) - start )) s, end of $(CI_LOG)/$(STEP).log:"; \
	  tail -n 60 $(CI_LOG)/$(STEP).log; \
	fi

ci-signoff-tile:
	signoff run signoff/rbt_tile.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_LOG)/signoff_tile

ci-signoff-top:
	signoff run signoff/rbt_top.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_LOG)/signoff_top

# The tile's check runs on the database that ci-flow placed, the top's on its
# synthesized netlist, because CI places the top only up to its pins and chains.
ci-early-tile: ci-flow
	signoff run signoff/rbt_tile.toml --early $(BUILD)/rbt_tile/results/asap7/rbt_tile/base/3_3_place_gp.odb -j 4 --out $(CI_LOG)/early_tile

ci-early-top: top-early-netlist
	signoff run signoff/rbt_top.toml --early $(BUILD)/rbt_top/results/asap7/rbt_top/base/1_2_yosys.v -j 4 --out $(CI_LOG)/early_top
