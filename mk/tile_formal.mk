TILE_FORMAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TILE_FORMAL_BUILD ?= $(TILE_FORMAL_ROOT)/build/tile_formal
TILE_FORMAL_THREADS ?= 8
TILE_FORMAL_TIMEOUT := 900
TILE_MULTIPLIER_RTL ?= $(TILE_FORMAL_ROOT)/rtl/rbt_tile_multiplier.sv

.PHONY: formal-tile

# The split multiplier is compared with the plain product for every one of its
# 2^34 operand pairs. SAT engines do not close a 21 x 13 multiplier comparison,
# so the enumeration is the proof. A time-out counts as a failure.
formal-tile:
	@mkdir -p $(TILE_FORMAL_BUILD)
	@verilator --cc --exe --build -O3 -j $(TILE_FORMAL_THREADS) --top-module rbt_tile_multiplier \
	  -Mdir $(TILE_FORMAL_BUILD) -o tile_multiplier \
	  $(TILE_MULTIPLIER_RTL) $(TILE_FORMAL_ROOT)/formal/tile_multiplier.cpp \
	  -CFLAGS "-O2 -std=c++17" -LDFLAGS -pthread > $(TILE_FORMAL_BUILD)/build.log 2>&1 || \
	  { echo "formal-tile: FAIL, the check does not build (see $(TILE_FORMAL_BUILD)/build.log)"; exit 1; }
	@timeout $(TILE_FORMAL_TIMEOUT) $(TILE_FORMAL_BUILD)/tile_multiplier $(TILE_FORMAL_THREADS) || \
	  { status=$$?; [ $$status -eq 124 ] && echo "formal-tile: FAIL, time-out after $(TILE_FORMAL_TIMEOUT) s"; exit 1; }
