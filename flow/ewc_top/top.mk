# Toubkal-EWC top flow

THREADS ?= 8
TOP := build/ewc_top
TOP_SLICE_VIEWS ?= build/ewc_slice/final
TOP_RUN = BLOCK=ewc_top THREADS=$(THREADS) SLICE_VIEWS=$(TOP_SLICE_VIEWS)

# The slice is read as its abstract, so its own RTL file stays out of the top's synthesis.
TOP_RTL = $(filter-out rtl/ewc_slice.sv,$(shell jq -r '.files[]' designs/ewc_top.json))
TOP_VIEWS = $(TOP_SLICE_VIEWS)/ewc_slice.lef $(TOP_SLICE_VIEWS)/ewc_slice_slow.lib \
            $(TOP_SLICE_VIEWS)/ewc_slice_typical.lib $(TOP_SLICE_VIEWS)/ewc_slice_fast.lib
TOP_COMMON := flow/lib/platform.tcl flow/ewc_top/setup.tcl
TOP_SESSION := $(TOP_COMMON) flow/lib/libraries.tcl
TOP_SDC := constraints/ewc_top_func.sdc constraints/ewc_top_shift.sdc /opt/signoff/sdc.tcl
TOP_ODB := $(TOP)/place/ewc_top.odb

.PHONY: top-synth top-floorplan top-place top-reports early-top early-top-place FORCE

top-synth: $(TOP)/synth/ewc_top.v
top-floorplan: $(TOP)/floorplan/ewc_top.odb
top-place: $(TOP_ODB) $(TOP)/place/reports/ewc_top.png
top-reports: $(TOP)/place/reports/ewc_top.png

# Keep a stamp with the hashes of a stage's inputs and settings, rewritten only when they change,
# so that a stage reruns on new content and never on a new date alone.
define top_stamp
	@mkdir -p $(@D)
	@{ sha1sum $(1) && echo "THREADS=$(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top: inputs of $(@D) changed"; fi
endef

# run STEP LOG COMMAND: a tool run with its log, time and summary lines
define top_run
	@mkdir -p $(dir $(2))
	@echo "top: $(1) started, log in $(2)"
	@start=$$(date +%s); \
	if ! $(3) > $(2) 2>&1; then \
		tail -n 25 $(2); echo "top: $(1) FAILED, see $(2)"; exit 1; \
	fi; \
	grep -E '^(scan|slice|outline|placed|column buffers|check|report|paths|picture):|Chip area|Number of cells' $(2) || true; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "top: $(1) done in $$seconds s"; \
	echo "$(1) $$seconds s at $(THREADS) threads" > $(2:.log=.runtime)
endef

FORCE:

# synthesis, with the slice as a black box from its slow view
$(TOP)/synth/inputs.sha1: $(TOP_SLICE_VIEWS)/ewc_slice.lef FORCE
	$(call top_stamp,$(TOP_RTL) designs/ewc_top.json flow/lib/synth.tcl $(TOP_COMMON) $(TOP_SLICE_VIEWS)/ewc_slice_slow.lib)

$(TOP)/synth/ewc_top.v: $(TOP)/synth/inputs.sha1
	$(call top_run,synthesis,$(TOP)/synth/synth.log,$(TOP_RUN) RTL="$(TOP_RTL)" yosys -c flow/lib/synth.tcl)

# floorplan, scan flops, slices, pins and grid
$(TOP)/floorplan/inputs.sha1: $(TOP)/synth/ewc_top.v FORCE
	$(call top_stamp,$< flow/lib/floorplan.tcl flow/lib/scan.tcl flow/ewc_top/floorplan.tcl $(TOP_SESSION) $(TOP_VIEWS))

$(TOP)/floorplan/ewc_top.odb: $(TOP)/floorplan/inputs.sha1
	$(call top_run,floorplan,$(TOP)/floorplan/floorplan.log,$(TOP_RUN) openroad -no_init -exit flow/lib/floorplan.tcl)

# global placement and scan chains
$(TOP)/place/global.sha1: $(TOP)/floorplan/ewc_top.odb FORCE
	$(call top_stamp,$< flow/lib/global_place.tcl flow/lib/constraints.tcl flow/lib/scan.tcl $(TOP_SDC) $(TOP_SESSION) $(TOP_VIEWS))

$(TOP)/place/global.odb: $(TOP)/place/global.sha1
	$(call top_run,global placement,$(TOP)/place/global.log,$(TOP_RUN) openroad -no_init -exit flow/lib/global_place.tcl)

# repair and legalisation
$(TOP)/place/inputs.sha1: $(TOP)/place/global.odb FORCE
	$(call top_stamp,$< flow/lib/place.tcl flow/lib/constraints.tcl $(TOP_SDC) $(TOP_SESSION) $(TOP_VIEWS))

$(TOP_ODB): $(TOP)/place/inputs.sha1
	$(call top_run,placement,$(TOP)/place/place.log,$(TOP_RUN) openroad -no_init -exit flow/lib/place.tcl)

# timing in both modes, the known risk paths, congestion and the picture
$(TOP)/place/reports/inputs.sha1: $(TOP_ODB) FORCE
	$(call top_stamp,$< flow/lib/report.tcl flow/lib/boxes.tcl flow/lib/picture.py flow/ewc_top/paths.tcl $(TOP_SDC) $(TOP_SESSION) $(TOP_VIEWS))

$(TOP)/place/reports/ewc_top.png: $(TOP)/place/reports/inputs.sha1
	$(call top_run,shift report,$(TOP)/place/reports/shift.log,$(TOP_RUN) STAGE=place MODE=shift openroad -no_init -exit flow/lib/report.tcl)
	$(call top_run,risk paths,$(TOP)/place/reports/paths.log,$(TOP_RUN) STAGE=place openroad -no_init -exit flow/ewc_top/paths.tcl)
	$(call top_run,functional report,$(TOP)/place/reports/func.log,$(TOP_RUN) STAGE=place MODE=func openroad -no_init -exit flow/lib/report.tcl)
	$(call top_run,picture,$(TOP)/place/reports/picture.log,$(PYTHON_EXE) flow/lib/picture.py $(TOP)/place/reports/ewc_top.boxes $@)

# sign-off's early checks, on the synthesized netlist as CI runs them and on the placed top
early: early-top
early-top: $(TOP)/synth/ewc_top.v
	signoff run signoff/ewc_top.toml --early $<

early-top-place: $(TOP_ODB)
	signoff run signoff/ewc_top.toml --early $<
