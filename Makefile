# Toubkal-EWC

SHELL := /bin/bash
THREADS ?= 8
SIGNOFF_JOBS ?= 12
export THREADS

.PHONY: all ci check-lock bench unit-bench bench-slice mutants mutants-slice early early-slice early-top \
        model model-selftest help coverage signoff cell-table check-or-chain \
        final-rtl final-bench final-mutants final-coverage final-synth final-cell-table

all: slice-final top-final

help:
	@echo "make ci          what CI runs: lock, bench, mutants, coverage, slice placement, early checks"
	@echo "make bench       the testbench at both levels (signoff --only design,bench)"
	@echo "make unit-bench  the sketch front end's unit bench"
	@echo "make coverage    line and branch coverage at both levels"
	@echo "make cell-table  the top's synthesized cells and registers by module"
	@echo "make check-or-chain  the read return's OR chain in the synthesized top"
	@echo "make signoff     both levels and the final top to GDS, the full signoff run of each and the own checks"
	@echo "make model       the Murphi protocol models (outside CI)"
	@echo "make slice-place the slice through detailed placement"
	@echo "make top-place   the top through detailed placement, with slice abstracts"
	@echo "make top-handoff the hand-off views of a top revision (HANDOFF_REVISION=ewc_top_final)"
	@echo "make check-revisions  outlines and pins of the base and final revisions compared"
	@echo "make final-rtl   the final revision's RTL and bench, patched from eco/ into build/final"
	@echo "make final-bench, final-mutants, final-coverage  the final revision's function checks"
	@echo "make final-cell-table  the final top's synthesized cells and registers by module"
	@echo "make final-synth, final-floorplan, final-place, final-cts, final-route, final-eco, final-layout"
	@echo "                 the final top's stages, in build/final/layout with the base top's flow"
	@echo "make final-signoff  the final top to GDS and its full signoff run"

# block flows
-include flow/ewc_slice/slice.mk
-include flow/ewc_top/top.mk
-include flow/ewc_top/handoff.mk

# own sign-off scripts
-include scripts/checks.mk

# locked limits
check-lock:
	signoff lock

# function
bench:
	signoff run signoff/ewc_top.toml --only lock,design,bench --out build/signoff/ewc_top.bench
	signoff run signoff/ewc_slice.toml --only lock,design,bench --out build/signoff/ewc_slice.bench

# unit bench of the sketch front end
unit-bench:
	bash scripts/unit_bench.sh

mutants:
	signoff run signoff/ewc_top.toml -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/ewc_top.mutants
	signoff run signoff/ewc_slice.toml -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/ewc_slice.mutants

# the top's synthesized cells and registers by module, with the hierarchy kept
CELL_TABLE_OUT ?= build/cell_table
cell-table: $(TOP)/synth/ewc_top.v
	@mkdir -p $(CELL_TABLE_OUT)
	@echo "cell-table: synthesis with the hierarchy kept, log in $(CELL_TABLE_OUT)/cell_table.log"
	@$(TOP_RUN) RTL="$(TOP_RTL)" CHECK_OUT=$(CELL_TABLE_OUT) yosys -c scripts/cell_table.tcl > $(CELL_TABLE_OUT)/cell_table.log 2>&1 \
		|| { tail -n 20 $(CELL_TABLE_OUT)/cell_table.log; echo "cell-table: FAIL"; exit 1; }
	@grep '^cell_table:' $(CELL_TABLE_OUT)/cell_table.log

# the read return's OR chain, column by column, in the synthesized top
check-or-chain: $(TOP)/synth/ewc_top.v
	tclsh scripts/check_or_chain.tcl $<

# line and branch coverage, both levels
coverage:
	signoff run signoff/ewc_top.toml -j $(SIGNOFF_JOBS) --only coverage --out build/signoff/ewc_top.coverage
	signoff run signoff/ewc_slice.toml -j $(SIGNOFF_JOBS) --only coverage --out build/signoff/ewc_slice.coverage

# protocol models
model:
	bash model/murphi/run.sh

# the models' runner, shown failing on a time limit and on broken copies of the models
model-selftest:
	bash model/murphi/selftest.sh

# every level and the final top from a clean checkout to GDS, signoff in full, then the own scripts.
# Each step is a make of its own, so that the top reads the slice views written from the routed
# slice, and the final top the base top's routed database.
# A failing level does not stop the others, but fails the target.
signoff:
	@status=0; \
	$(MAKE) slice-signoff || status=1; \
	$(MAKE) slice-abstract && $(MAKE) top-signoff || status=1; \
	$(MAKE) final-signoff || status=1; \
	$(MAKE) check-own || status=1; \
	exit $$status

# final revision: route commit. The base RTL and bench stay as they are, and the eco/ patches are
# applied to copies. The slice's files are read from rtl/ in both revisions.
FINAL := build/final
FINAL_PATCHES := eco/route_commit_rtl.patch eco/route_commit_tb.patch
FINAL_SLICE := ewc_slice ewc_scorer ewc_topk_sorter ewc_slot_store ewc_sram_64x256 ewc_sram_256x64 ewc_clock_gate ewc_pkg

final-rtl: $(FINAL)/patched.stamp

$(FINAL)/patched.stamp: $(FINAL_PATCHES) $(wildcard rtl/*.sv) tb/ewc_tb.sv
	@echo "final-rtl: patching copies of rtl/ and tb/ into $(FINAL)"
	@for module in $(FINAL_SLICE); do \
		if grep -q "^+++ b/rtl/$$module.sv" $(FINAL_PATCHES); then \
			echo "final-rtl: FAIL, a patch changes rtl/$$module.sv, which the signed-off slice uses"; exit 1; \
		fi; \
	done
	@rm -rf $(FINAL)/rtl $(FINAL)/tb
	@mkdir -p $(FINAL)
	@cp -r rtl tb $(FINAL)/
	@patch -s -p1 -d $(FINAL) < eco/route_commit_rtl.patch
	@patch -s -p1 -d $(FINAL) < eco/route_commit_tb.patch
	@touch $@

final-bench: final-rtl
	signoff run signoff/ewc_top_final.toml --only lock,design,bench --out build/signoff/ewc_top_final.bench -j $(SIGNOFF_JOBS)

final-mutants: final-rtl
	signoff run signoff/ewc_top_final.toml -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/ewc_top_final.mutants

final-coverage: final-rtl
	signoff run signoff/ewc_top_final.toml -j $(SIGNOFF_JOBS) --only coverage --out build/signoff/ewc_top_final.coverage

# The final top is built by the base revision's own top flow, run unchanged in a folder of its own
# whose rtl/ is the patched copy and whose slice views are the real ones. Its floorplan then gets
# a second session that holds the outline, rows, pins and slice placements to the base revision's
# floorplan. No later stage of the base moves any of them, and check-revisions compares them again
# on both revisions' routed databases, so the final top can be laid out beside the base instead of
# after it. FINAL_BASE_ODB names another top for a test.
FINAL_LAYOUT := $(FINAL)/layout
FINAL_BASE_ODB ?= $(TOP)/floorplan/ewc_top.odb
FINAL_MAKE = $(MAKE) --no-print-directory -C $(FINAL_LAYOUT) THREADS=$(THREADS) TOP_FROZEN_ODB=$(abspath $(FINAL_BASE_ODB))

.PHONY: final-folder final-floorplan final-place final-cts final-route final-eco final-layout final-signoff

# Make the folder even under make -n, because the stage targets below run make inside it.
final-folder: $(FINAL)/patched.stamp | $(TOP_MISSING_VIEWS)
	+@mkdir -p $(FINAL_LAYOUT)/build/ewc_slice
	+@for item in flow scripts constraints designs Makefile; do ln -sfn $(CURDIR)/$$item $(FINAL_LAYOUT)/$$item; done
	+@ln -sfn ../rtl $(FINAL_LAYOUT)/rtl
	+@ln -sfn $(abspath $(TOP_SLICE_VIEWS)) $(FINAL_LAYOUT)/build/ewc_slice/final
	+@if [ -e build/ewc_top_final ] && [ ! -L build/ewc_top_final ]; then \
		echo "final: build/ewc_top_final is a folder, not the link to $(FINAL_LAYOUT)/build/ewc_top"; exit 1; \
	fi
	+@ln -sfn final/layout/build/ewc_top build/ewc_top_final

final-synth: final-folder
	+$(FINAL_MAKE) top-synth

# The base floorplan is built only when it is missing, so that a final stage at another thread
# count never runs the base revision's stages again.
final-floorplan: final-folder $(if $(wildcard $(FINAL_BASE_ODB)),,$(FINAL_BASE_ODB))
	+$(FINAL_MAKE) top-floorplan

final-place: final-floorplan
	+$(FINAL_MAKE) top-place

final-cts: final-place
	+$(FINAL_MAKE) top-cts

final-route: final-cts
	+$(FINAL_MAKE) top-route

final-eco: final-route
	+$(FINAL_MAKE) top-eco

final-layout: final-eco
	+$(FINAL_MAKE) top-final

final-signoff: final-layout
	signoff run signoff/ewc_top_final.toml -j $(SIGNOFF_TOP_JOBS) --out build/signoff/ewc_top_final

final-cell-table: final-synth
	+$(FINAL_MAKE) cell-table

# what CI runs
ci: bench unit-bench mutants coverage check-own-ci ci-place early check-floorplan
