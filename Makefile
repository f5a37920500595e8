# Toubkal-EWC

SHELL := /bin/bash
THREADS ?= 8
SIGNOFF_JOBS ?= 12
export THREADS

.PHONY: all ci check-lock bench bench-slice mutants mutants-slice early early-slice early-top \
        model help

all: slice-place top-place

help:
	@echo "make ci          what CI runs: lock, bench, mutants, slice placement, early checks"
	@echo "make bench       the testbench at both levels (signoff --only design,bench)"
	@echo "make model       the Murphi protocol models (outside CI)"
	@echo "make slice-place the slice through detailed placement"
	@echo "make top-place   the top through detailed placement, with slice abstracts"

# block flows
-include flow/ewc_slice/slice.mk
-include flow/ewc_top/top.mk

# locked limits
check-lock:
	signoff lock

# function
bench:
	signoff run signoff/ewc_top.toml --only lock,design,bench --out build/signoff/ewc_top.bench
	signoff run signoff/ewc_slice.toml --only lock,design,bench --out build/signoff/ewc_slice.bench

mutants:
	signoff run signoff/ewc_top.toml -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/ewc_top.mutants
	signoff run signoff/ewc_slice.toml -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/ewc_slice.mutants

# protocol models
model:
	bash model/murphi/run.sh

# what CI runs
ci: bench mutants ci-place early check-floorplan
