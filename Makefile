# Krazel-RBT build: RTL checks, benches, flow and sign-off.

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
export BUILD

include $(sort $(wildcard mk/*.mk))

.PHONY: help bench signoff-tile-bench signoff-top-bench

help:
	@echo "targets: ci bench model vectors model-test scenes-check unit-tests formal-tile check-xprop check-scan-tile check-scan-top tile-place tile-route tile-final tile-eco tile-views tile-image views views-check views-update top-tile-placeholder top-place top-grt top-route top-final top-clock-report signoff check-flat-timing check-clock-tree check-slvt check-floorplan-final"

# FUNCTION CHECKS
bench: signoff-tile-bench signoff-top-bench

signoff-tile-bench:
	signoff run signoff/rbt_tile.toml --only lock,design,bench

signoff-top-bench:
	signoff run signoff/rbt_top.toml --only lock,design,bench
