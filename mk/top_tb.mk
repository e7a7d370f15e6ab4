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

# BENCH AT BOXES_PER_CYCLE = 1
# By hand and outside sign-off, which builds the design as it stands. The bench
# is built with a copy of rbt_top.sv whose parameter default is 1, and the node
# visit limit is 24 cycles, 16 in the tile and 8 to the next beat 0.
TOP_TB_ONE_BOX := $(TOP_TB_BUILD)/one_box
TOP_TB_ONE_BOX_RUNS ?= overflow
TOP_TB_OTHER_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(f for f in json.load(open('designs/rbt_top.json'))['files'] if f != 'rtl/rbt_top.sv'))")

.PHONY: top-bench-one-box

top-bench-one-box:
	@mkdir -p $(TOP_TB_ONE_BOX)
	sed 's/parameter int BOXES_PER_CYCLE = 2/parameter int BOXES_PER_CYCLE = 1/' rtl/rbt_top.sv > $(TOP_TB_ONE_BOX)/rbt_top.sv
	grep -q 'parameter int BOXES_PER_CYCLE = 1' $(TOP_TB_ONE_BOX)/rbt_top.sv
	verilator --binary --timing -Wno-fatal -j 4 --top-module rbt_top_tb --Mdir $(TOP_TB_ONE_BOX)/obj \
	  $(TOP_TB_ONE_BOX)/rbt_top.sv $(TOP_TB_OTHER_RTL) tb/fakeram*.sv tb/rbt_top_tb.sv > $(TOP_TB_ONE_BOX)/build.log 2>&1
	@status=0; \
	for run in $(TOP_TB_ONE_BOX_RUNS); do \
	  $(TOP_TB_ONE_BOX)/obj/Vrbt_top_tb +test=$$run +period_ns=1 +visit_limit=24 > $(TOP_TB_ONE_BOX)/$$run.log 2>&1; \
	  verdict=$$(grep -m 1 '^BENCH FAIL' $(TOP_TB_ONE_BOX)/$$run.log || grep '^BENCH PASS' $(TOP_TB_ONE_BOX)/$$run.log); \
	  echo "$$run: $$(grep '^FIGURE' $(TOP_TB_ONE_BOX)/$$run.log | tr '\n' ' ')$${verdict:-no verdict}"; \
	  grep -q '^BENCH PASS' $(TOP_TB_ONE_BOX)/$$run.log || status=1; \
	done; \
	exit $$status
