UNITS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
UNITS_BUILD := $(UNITS_ROOT)/build/units
UNITS_JOBS ?= 4
UNITS_KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
UNITS_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

UNITS_RTL := $(addprefix $(UNITS_ROOT)/rtl/,rbt_reset_sync.sv rbt_skid_buffer.sv rbt_recip.sv rbt_feeder.sv)
UNITS_SRAM := 256x128 256x64 64x256
UNITS_BENCHES := rbt_skid_buffer rbt_recip rbt_feeder
UNITS_VECTORS := $(UNITS_ROOT)/tests/cases/recip_vectors.hex

# Benches drive their stimulus with nonblocking assignments from initial
# blocks on purpose, to stay race-free against the design's flops.
UNITS_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-INITIALDLY --build-jobs $(UNITS_JOBS)

rbt_skid_buffer_SOURCES := rtl/rbt_skid_buffer.sv tb/unit/rbt_skid_buffer_tb.sv
rbt_recip_SOURCES := rtl/rbt_recip.sv tb/unit/rbt_recip_reference_pkg.sv tb/unit/rbt_recip_tb.sv
rbt_feeder_SOURCES := rtl/rbt_feeder.sv rtl/rbt_recip.sv rtl/rbt_skid_buffer.sv \
	tb/unit/rbt_recip_reference_pkg.sv tb/unit/rbt_feeder_tb.sv
rbt_recip_ARGS := +vectors=$(UNITS_VECTORS)

.PHONY: unit-tests unit-lint unit-vectors-check

unit-tests: unit-lint unit-vectors-check $(addprefix $(UNITS_BUILD)/,$(addsuffix .log,$(UNITS_BENCHES)))
	@for bench in $(UNITS_BENCHES); do echo "$$bench: $$(tail -n 1 $(UNITS_BUILD)/$$bench.result)"; done

# LINT
unit-lint:
	@mkdir -p $(UNITS_BUILD)
	@for source in $(UNITS_RTL); do \
	  echo "lint $$(basename $$source)"; \
	  verilator --lint-only -Wall --quiet-stats -y $(UNITS_ROOT)/rtl $$source \
	    --top-module $$(basename $$source .sv) || exit 1; \
	done
	verilator --lint-only -Wall --quiet-stats $(UNITS_ROOT)/rtl/rbt_sram_64x256.sv $(UNITS_ROOT)/tb/fakeram7_64x256.sv \
	  --top-module rbt_sram_64x256
	@for size in 256x128 256x64; do \
	  echo "lint rbt_sram_$$size"; \
	  verilator --lint-only -Wall --quiet-stats $(UNITS_ROOT)/tb/unit/kit_models.vlt $(UNITS_ROOT)/rtl/rbt_sram_$$size.sv \
	    $(UNITS_KIT_VERILOG)/fakeram_$$size.v --top-module rbt_sram_$$size || exit 1; \
	done
	cd $(UNITS_BUILD) && yosys -q -l read_slang.log -p "read_liberty -lib \
	  $(foreach size,256x128 256x64,$(UNITS_KIT_LIB)/fakeram_$(size).lib) $(UNITS_KIT_LIB)/fakeram7_64x256.lib; \
	  read_slang $(UNITS_RTL) $(foreach size,$(UNITS_SRAM),$(UNITS_ROOT)/rtl/rbt_sram_$(size).sv); \
	  hierarchy -check"

# VECTORS
# The committed vector file must match its generator.
unit-vectors-check:
	@mkdir -p $(UNITS_BUILD)
	python3 $(UNITS_ROOT)/tests/gen_recip_vectors.py $(UNITS_BUILD)/recip_vectors.hex
	cmp $(UNITS_BUILD)/recip_vectors.hex $(UNITS_VECTORS)

# BENCHES
# A bench passes when its last BENCH line reads BENCH PASS.
$(UNITS_BUILD)/%.log: FORCE_UNITS
	@mkdir -p $(UNITS_BUILD)/$*
	$(UNITS_VERILATOR) --top-module $*_tb -Mdir $(UNITS_BUILD)/$*/obj -o sim \
	  $(addprefix $(UNITS_ROOT)/,$($*_SOURCES)) > $(UNITS_BUILD)/$*/build.log 2>&1 || \
	  { cat $(UNITS_BUILD)/$*/build.log; exit 1; }
	cd $(UNITS_ROOT) && $(UNITS_BUILD)/$*/obj/sim $($*_ARGS) > $@ 2>&1 || { cat $@; exit 1; }
	@grep -E '^BENCH (PASS|FAIL)' $@ > $(UNITS_BUILD)/$*.result || true
	@if [ "$$(tail -n 1 $(UNITS_BUILD)/$*.result)" != "BENCH PASS" ]; then \
	  cat $@; echo "$*: no BENCH PASS"; exit 1; fi

.PHONY: FORCE_UNITS
FORCE_UNITS:
