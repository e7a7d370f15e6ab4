# CI: the checks that run on every landing, about 20 minutes.

.PHONY: ci ci-step ci-signoff-tile ci-signoff-top ci-early-tile ci-early-top

CI_LOG := $(BUILD)/ci

ci:
	@mkdir -p $(CI_LOG)
	@rm -f $(CI_LOG)/results
	-@$(MAKE) --no-print-directory ci-step STEP=model-test
	-@$(MAKE) --no-print-directory ci-step STEP=unit-tests
	-@$(MAKE) --no-print-directory ci-step STEP=check-xprop
	-@$(MAKE) --no-print-directory ci-step STEP=ci-signoff-tile
	-@$(MAKE) --no-print-directory ci-step STEP=ci-signoff-top
	-@$(MAKE) --no-print-directory ci-step STEP=ci-flow
	-@$(MAKE) --no-print-directory ci-step STEP=ci-early-tile
	-@$(MAKE) --no-print-directory ci-step STEP=ci-early-top
	-@$(MAKE) --no-print-directory ci-step STEP=check-floorplan
	@passed=$$(grep -c ' pass$$' $(CI_LOG)/results || true); \
	failed=$$(grep -c ' fail$$' $(CI_LOG)/results || true); \
	cat $(CI_LOG)/results; \
	echo "$$passed passed, $$failed failed"; \
	test "$$failed" -eq 0

# Each step's exit status is recorded, so one failure does not hide the rest
ci-step:
	@echo "== $(STEP)"
	@if $(MAKE) --no-print-directory $(STEP); then echo "$(STEP) pass" >> $(CI_LOG)/results; \
	else echo "$(STEP) fail" >> $(CI_LOG)/results; fi

ci-signoff-tile:
	signoff run signoff/rbt_tile.toml --only lock,design,bench,coverage,mutants -j 12

ci-signoff-top:
	signoff run signoff/rbt_top.toml --only lock,design,bench,coverage,mutants -j 12

# The tile's check runs on the database that ci-flow placed, the top's on its
# synthesized netlist, because CI does not place the top.
ci-early-tile: ci-flow
	signoff run signoff/rbt_tile.toml --early $(BUILD)/rbt_tile/results/asap7/rbt_tile/base/3_3_place_gp.odb -j 12

ci-early-top: top-early-netlist
	signoff run signoff/rbt_top.toml --early $(BUILD)/rbt_top/results/asap7/rbt_top/base/1_2_yosys.v -j 12
