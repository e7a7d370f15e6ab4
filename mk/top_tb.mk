PYTHON ?= python3
TOP_TB_BUILD := $(BUILD)/top_tb

.PHONY: scenes scenes-check

scenes:
	$(PYTHON) tests/gen_top_scenes.py

# The committed top scenes must be exactly what the generator writes now
scenes-check:
	@rm -rf $(TOP_TB_BUILD)/scenes
	@mkdir -p $(TOP_TB_BUILD)/scenes
	$(PYTHON) tests/gen_top_scenes.py --out $(TOP_TB_BUILD)/scenes > $(TOP_TB_BUILD)/scenes.log
	@status=0; \
	for file in $(TOP_TB_BUILD)/scenes/top_*.hex; do \
	  name=$$(basename $$file); \
	  cmp -s $$file tests/cases/$$name || { echo "tests/cases/$$name differs from a fresh generation"; status=1; }; \
	done; \
	for file in tests/cases/top_*.hex; do \
	  test -e $(TOP_TB_BUILD)/scenes/$$(basename $$file) || { echo "$$file is not written by the generator"; status=1; }; \
	done; \
	test $$status -eq 0 && echo "scenes-check: $$(ls $(TOP_TB_BUILD)/scenes | wc -l) scene files match the generator"
