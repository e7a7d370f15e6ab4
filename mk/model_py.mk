PYTHON ?= python3
MODEL_PY_BUILD := $(BUILD)/model_py
TILE_TB_RUNS := edge random stream

.PHONY: vectors model-test tile-bench

vectors:
	@mkdir -p $(MODEL_PY_BUILD)/log
	$(PYTHON) tests/gen_tile_vectors.py --log-dir $(MODEL_PY_BUILD)/log

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests

# Quick local run of the tile bench; sign-off runs the same plusargs from design.json
tile-bench:
	@mkdir -p $(MODEL_PY_BUILD)/tile_tb
	verilator --binary --timing -Wno-fatal -j 8 --top-module rbt_tile_tb \
	  -Mdir $(MODEL_PY_BUILD)/tile_tb/obj -o rbt_tile_tb tb/rbt_tile_tb.sv rtl/rbt_tile*.sv \
	  > $(MODEL_PY_BUILD)/tile_tb/build.log 2>&1 || { tail -20 $(MODEL_PY_BUILD)/tile_tb/build.log; exit 1; }
	@status=0; for run in $(TILE_TB_RUNS); do \
	  $(MODEL_PY_BUILD)/tile_tb/obj/rbt_tile_tb +test=$$run +period_ns=1 > $(MODEL_PY_BUILD)/tile_tb/$$run.log 2>&1; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $(MODEL_PY_BUILD)/tile_tb/$$run.log | tail -1); \
	  echo "$$run: $${last:-no verdict}"; \
	  test "$$last" = "BENCH PASS" || status=1; \
	done; exit $$status
