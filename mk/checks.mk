CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_BUILD := $(CHECKS_ROOT)/build/checks
CHECKS_RTL ?= rtl
CHECKS_JOBS ?= 8

# The scan checks take the latest stage of each level's database unless one
# is named here.
CHECKS_TILE_ODB ?=
CHECKS_TOP_ODB ?=

.PHONY: check-xprop check-scan-tile check-scan-top

# RESET
check-xprop:
	cd $(CHECKS_ROOT) && python3 scripts/check_xprop.py --rtl $(CHECKS_RTL) --build $(CHECKS_BUILD)/xprop

# SCAN
check-scan-tile:
	cd $(CHECKS_ROOT) && python3 scripts/check_scan.py rbt_tile --build $(CHECKS_BUILD)/scan --jobs $(CHECKS_JOBS) \
	  $(if $(CHECKS_TILE_ODB),--odb $(CHECKS_TILE_ODB))

check-scan-top:
	cd $(CHECKS_ROOT) && python3 scripts/check_scan.py rbt_top --build $(CHECKS_BUILD)/scan --jobs $(CHECKS_JOBS) \
	  $(if $(CHECKS_TOP_ODB),--odb $(CHECKS_TOP_ODB)) $(if $(CHECKS_TILE_ODB),--block-odb $(CHECKS_TILE_ODB))
