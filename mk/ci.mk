# CI: the checks that run on every landing, about 20 minutes.

.PHONY: ci ci-signoff ci-early ci-summary

CI_LOG := $(BUILD)/ci

ci:
	@mkdir -p $(CI_LOG)
	@rm -f $(CI_LOG)/results
	-@$(MAKE) --no-print-directory ci-step STEP=model-test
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
	signoff run signoff/rbt_tile.toml --only lock,design,bench,mutants

ci-signoff-top:
	signoff run signoff/rbt_top.toml --only lock,design,bench,mutants

ci-early-tile:
	signoff run signoff/rbt_tile.toml --early $(BUILD)/rbt_tile/ci/placed.odb

ci-early-top:
	signoff run signoff/rbt_top.toml --early $(BUILD)/rbt_top/ci/synth.v
