# Chilwa-PTW build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

BUILD := build
LEVELS := ptw_slice ptw

include tools/tools.mk
include flow/flow.mk
-include model/model.mk

.PHONY: help ci check-lock check-bench check-early signoff

help:
	@echo "make ci          checks that run on every landing"
	@echo "make model       protocol models (outside CI)"
	@echo "make signoff     every level from RTL to GDS, then the sign-off runs"

# Landing checks
ci: check-lock check-bench ci-flow ci-equivalence ci-floorplan-check check-early

check-lock:
	signoff lock

check-bench:
	signoff run signoff/ptw_slice.toml --only lock,design,bench
	signoff run signoff/ptw.toml --only lock,design,bench

check-early: ci-flow
	signoff run signoff/ptw_slice.toml --early $(SLICE_EARLY_DEF)
	signoff run signoff/ptw.toml --early $(TOP_EARLY_NETLIST)
