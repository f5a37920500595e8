# Toubkal-EWC top flow

THREADS ?= 8
SIGNOFF_TOP_JOBS ?= 5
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
# the layout stages read the functional constraints alone
TOP_FLOW_SDC := constraints/ewc_top_func.sdc /opt/signoff/sdc.tcl
TOP_ODB := $(TOP)/place/ewc_top.odb

.PHONY: top-synth top-floorplan top-place top-reports top-cts top-grt top-route top-eco top-final top-gds top-signoff \
        top-bumps top-maps early-top early-top-place FORCE

top-synth: $(TOP)/synth/ewc_top.v
top-floorplan: $(TOP)/floorplan/ewc_top.odb
top-place: $(TOP_ODB) $(TOP)/place/reports/ewc_top.png
top-reports: $(TOP)/place/reports/ewc_top.png
top-cts: $(TOP)/cts/ewc_top.odb $(TOP)/cts/reports/ewc_top.png
top-grt: $(TOP)/grt_hold/ewc_top.odb
top-route: $(TOP)/route/ewc_top.odb $(TOP)/route/reports/ewc_top.png
top-eco: $(TOP)/eco/ewc_top.odb
top-final: $(TOP)/final/ewc_top.gds $(TOP)/final/reports/ewc_top.png $(TOP)/final/reports/ewc_top_routing.png
top-gds: $(TOP)/final/ewc_top.gds

# Keep a stamp with the hashes of a stage's inputs and settings, rewritten only when they change,
# so that a stage reruns on new content and never on a new date alone.
define top_stamp
	@mkdir -p $(@D)
	@{ sha1sum $(1) && echo "THREADS=$(THREADS)" $(if $(2),&& echo "$(2)"); } > $@.new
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
	grep -E '^(scan|floorplan|pins|check|report|paths|picture|bumps|clock|grt|route|extract|eco|final|gds|handoff|maps):|^Total |Chip area|Number of cells|\[ERROR' $(2) || true; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "top: $(1) done in $$seconds s"; \
	echo "$(1) $$seconds s at $(THREADS) threads" > $(2:.log=.runtime)
endef

FORCE:

# Synthesis, with the slice as a black box from its slow view. The slice's views are hashed into
# each stamp but are a prerequisite only while they are missing, so a top target builds them on a
# clean checkout and never rebuilds the slice afterwards.
TOP_MISSING_VIEWS = $(if $(wildcard $(TOP_SLICE_VIEWS)/ewc_slice_slow.lib),,$(TOP_SLICE_VIEWS)/ewc_slice.lef)

$(TOP)/synth/inputs.sha1: FORCE | $(TOP_MISSING_VIEWS)
	$(call top_stamp,$(TOP_RTL) designs/ewc_top.json flow/lib/synth.tcl $(TOP_COMMON) $(TOP_SLICE_VIEWS)/ewc_slice_slow.lib)

$(TOP)/synth/ewc_top.v: $(TOP)/synth/inputs.sha1
	$(call top_run,synthesis,$(TOP)/synth/synth.log,$(TOP_RUN) RTL="$(TOP_RTL)" yosys -c flow/lib/synth.tcl)

# A revision that keeps the outline of another routed top sets TOP_FROZEN_ODB to that database. Its
# floorplan is then renamed derived.odb and checked against it in a second session, which writes the
# stage's database only when the outline, rows, pins and slice placements agree. Left empty, the
# stage runs the floorplan session alone.
TOP_FROZEN_ODB ?=
TOP_FROZEN = $(if $(TOP_FROZEN_ODB), flow/ewc_top/frozen.tcl $(TOP_FROZEN_ODB))

define top_frozen
	@mv $@ $(TOP)/floorplan/derived.odb
	$(call top_run,frozen outline,$(TOP)/floorplan/frozen.log,$(TOP_RUN) BASE_ODB=$(TOP_FROZEN_ODB) openroad -no_init -exit flow/ewc_top/frozen.tcl)
endef

# floorplan, scan flops, slices, pins and grid
$(TOP)/floorplan/inputs.sha1: $(TOP)/synth/ewc_top.v FORCE
	$(call top_stamp,$< flow/lib/floorplan.tcl flow/lib/scan.tcl flow/ewc_top/floorplan.tcl $(TOP_SESSION) $(TOP_VIEWS)$(TOP_FROZEN))

$(TOP)/floorplan/ewc_top.odb: $(TOP)/floorplan/inputs.sha1
	$(call top_run,floorplan,$(TOP)/floorplan/floorplan.log,$(TOP_RUN) openroad -no_init -exit flow/lib/floorplan.tcl)
	$(if $(TOP_FROZEN_ODB),$(top_frozen))

# global placement and scan chains
$(TOP)/place/global.sha1: $(TOP)/floorplan/ewc_top.odb FORCE
	$(call top_stamp,$< flow/lib/global_place.tcl flow/lib/constraints.tcl flow/lib/scan.tcl $(TOP_FLOW_SDC) $(TOP_SESSION) $(TOP_VIEWS))

$(TOP)/place/global.odb: $(TOP)/place/global.sha1
	$(call top_run,global placement,$(TOP)/place/global.log,$(TOP_RUN) openroad -no_init -exit flow/lib/global_place.tcl)

# repair and legalisation
$(TOP)/place/inputs.sha1: $(TOP)/place/global.odb FORCE
	$(call top_stamp,$< flow/lib/place.tcl flow/lib/constraints.tcl $(TOP_FLOW_SDC) $(TOP_SESSION) $(TOP_VIEWS))

$(TOP_ODB): $(TOP)/place/inputs.sha1
	$(call top_run,placement,$(TOP)/place/place.log,$(TOP_RUN) openroad -no_init -exit flow/lib/place.tcl)

# timing in both modes, the known risk paths, congestion and the picture
$(TOP)/place/reports/inputs.sha1: $(TOP_ODB) FORCE
	$(call top_stamp,$< flow/lib/report.tcl flow/ewc_top/report.tcl flow/lib/boxes.tcl flow/lib/picture.py flow/ewc_top/paths.tcl $(TOP_SDC) $(TOP_SESSION) $(TOP_VIEWS))

$(TOP)/place/reports/ewc_top.png: $(TOP)/place/reports/inputs.sha1
	$(call top_run,shift report,$(TOP)/place/reports/shift.log,$(TOP_RUN) STAGE=place MODE=shift openroad -no_init -exit flow/lib/report.tcl)
	$(call top_run,risk paths,$(TOP)/place/reports/paths.log,$(TOP_RUN) STAGE=place openroad -no_init -exit flow/ewc_top/paths.tcl)
	$(call top_run,functional report,$(TOP)/place/reports/func.log,$(TOP_RUN) STAGE=place MODE=func openroad -no_init -exit flow/ewc_top/report.tcl)
	$(call top_run,picture,$(TOP)/place/reports/picture.log,$(PYTHON_EXE) flow/lib/picture.py $(TOP)/place/reports/ewc_top.boxes $@)

# Report a stage in both modes at the slow corner, hold at the fast one, clock slew at the
# typical one, and draw it.
define top_reports
$(TOP)/$(1)/reports/inputs.sha1: $(TOP)/$(1)/ewc_top.odb FORCE
	$$(call top_stamp,$$< flow/ewc_top/report.tcl flow/lib/boxes.tcl flow/lib/picture.py $(TOP_SDC) $(TOP_SESSION) $(TOP_VIEWS))

$(TOP)/$(1)/reports/ewc_top.png: $(TOP)/$(1)/reports/inputs.sha1
	$$(call top_run,$(1) shift report,$(TOP)/$(1)/reports/shift.log,$(TOP_RUN) STAGE=$(1) MODE=shift openroad -no_init -exit flow/ewc_top/report.tcl)
	$$(call top_run,$(1) fast report,$(TOP)/$(1)/reports/fast.log,$(TOP_RUN) STAGE=$(1) MODE=func CORNERS=fast openroad -no_init -exit flow/ewc_top/report.tcl)
	$$(call top_run,$(1) typical report,$(TOP)/$(1)/reports/typical.log,$(TOP_RUN) STAGE=$(1) MODE=func CORNERS=typical openroad -no_init -exit flow/ewc_top/report.tcl)
	$$(call top_run,$(1) functional report,$(TOP)/$(1)/reports/func.log,$(TOP_RUN) STAGE=$(1) MODE=func openroad -no_init -exit flow/ewc_top/report.tcl)
	$$(call top_run,$(1) picture,$(TOP)/$(1)/reports/picture.log,$(PYTHON_EXE) flow/lib/picture.py $(TOP)/$(1)/reports/ewc_top.boxes $$@)
endef

# Clock tree, slice taps and setup repair with the slow corner alone, then hold repair at the slow
# and fast corners. With both loaded, the port budgets count from a reference register chosen for
# both corners, which stood 86 ps earlier at the slow corner than sign-off's (run ewc_top_cts_10).
$(TOP)/cts/inputs.sha1: $(TOP_ODB) FORCE
	$(call top_stamp,$< flow/ewc_top/cts.tcl flow/ewc_top/hold.tcl flow/ewc_top/clock.tcl flow/ewc_top/gate_balance.tcl \
		flow/ewc_top/port_balance.tcl flow/ewc_top/scan_order.tcl flow/ewc_top/channels.tcl flow/ewc_top/strays.tcl flow/lib/constraints.tcl flow/lib/scan.tcl $(TOP_FLOW_SDC) $(TOP_SESSION) $(TOP_VIEWS))

$(TOP)/cts/ewc_top.odb: $(TOP)/cts/inputs.sha1
	$(call top_run,clock tree,$(TOP)/cts/cts.log,$(TOP_RUN) CORNERS=slow openroad -no_init -exit flow/ewc_top/cts.tcl)
	$(call top_run,hold repair,$(TOP)/cts/hold.log,$(TOP_RUN) CORNERS="slow fast" openroad -no_init -exit flow/ewc_top/hold.tcl)

$(eval $(call top_reports,cts))

# global routing with setup repair on its wires, then slew repair and the overflow gate
$(TOP)/grt/inputs.sha1: $(TOP)/cts/ewc_top.odb FORCE
	$(call top_stamp,$< flow/ewc_top/global_route.tcl flow/ewc_top/global_route_slew.tcl flow/ewc_top/channels.tcl flow/lib/congestion.tcl flow/lib/constraints.tcl $(TOP_FLOW_SDC) $(TOP_SESSION) $(TOP_VIEWS))

TOP_ALLOW_OVERFLOW ?= 0
$(TOP)/grt/ewc_top.odb: $(TOP)/grt/inputs.sha1
	$(call top_run,global routing,$(TOP)/grt/grt.log,$(TOP_RUN) CORNERS=slow openroad -no_init -exit flow/ewc_top/global_route.tcl)
	$(call top_run,slew repair,$(TOP)/grt/slew.log,$(TOP_RUN) CORNERS=slow ALLOW_OVERFLOW=$(TOP_ALLOW_OVERFLOW) openroad -no_init -exit flow/ewc_top/global_route_slew.tcl)

# Hold repair on the global route, in a session of its own, at every corner that sign-off times:
# run 36 repaired at SS and FF only, and its detailed route missed hold by 19.6 ps at TT (record
# ewc_top_grt_36).
TOP_HOLD_CORNERS := slow typical fast
$(TOP)/grt_hold/inputs.sha1: $(TOP)/grt/ewc_top.odb FORCE
	$(call top_stamp,$< flow/ewc_top/global_route_hold.tcl flow/lib/congestion.tcl flow/lib/constraints.tcl $(TOP_FLOW_SDC) $(TOP_SESSION) $(TOP_VIEWS),CORNERS=$(TOP_HOLD_CORNERS))

$(TOP)/grt_hold/ewc_top.odb: $(TOP)/grt_hold/inputs.sha1
	$(call top_run,hold repair on the global route,$(TOP)/grt_hold/hold.log,$(TOP_RUN) CORNERS="$(TOP_HOLD_CORNERS)" ALLOW_OVERFLOW=$(TOP_ALLOW_OVERFLOW) openroad -no_init -exit flow/ewc_top/global_route_hold.tcl)

# Detailed routing, antennas and fill. The top's own script names the router's layers and caps its
# rounds, so that a dirty run still ends with a database that sign-off can read.
$(TOP)/route/inputs.sha1: $(TOP)/grt_hold/ewc_top.odb FORCE
	$(call top_stamp,$< flow/ewc_top/route.tcl $(TOP_SESSION) $(TOP_VIEWS))

$(TOP)/route/ewc_top.odb: $(TOP)/route/inputs.sha1
	$(call top_run,detailed routing,$(TOP)/route/route.log,$(TOP_RUN) openroad -no_init -exit flow/ewc_top/route.tcl)

# The routed wires, extracted in a session of their own for the route stage's reports and the ECO.
# Extracted in the report's session, after the libraries and wire settings, 11,210 drivers of run
# 56's route were left unannotated.
$(TOP)/route/ewc_top.spef: $(TOP)/route/ewc_top.odb
	$(call top_run,extraction,$(TOP)/route/extract.log,$(TOP_RUN) STAGE=route openroad -no_init -exit flow/lib/extract.tcl)

$(eval $(call top_reports,route))
$(TOP)/route/reports/ewc_top.png: $(TOP)/route/ewc_top.spef

# ECO on the routed database, timed on its wires extracted in a session of their own, with hold
# repaired at the same corners as on the global route.
$(TOP)/eco/inputs.sha1: $(TOP)/route/ewc_top.odb FORCE
	$(call top_stamp,$< flow/lib/extract.tcl flow/lib/eco.tcl flow/ewc_top/eco.tcl flow/ewc_top/guides.tcl flow/lib/congestion.tcl flow/lib/constraints.tcl $(TOP_FLOW_SDC) $(TOP_SESSION) $(TOP_VIEWS),CORNERS=$(TOP_HOLD_CORNERS))

$(TOP)/eco/ewc_top.odb: $(TOP)/eco/inputs.sha1 $(TOP)/route/ewc_top.spef
	$(call top_run,eco,$(TOP)/eco/eco.log,$(TOP_RUN) CORNERS="$(TOP_HOLD_CORNERS)" ALLOW_OVERFLOW=$(TOP_ALLOW_OVERFLOW) openroad -no_init -exit flow/lib/eco.tcl)

# final database, DEF, netlist and SPEF
$(TOP)/final/inputs.sha1: $(TOP)/eco/ewc_top.odb FORCE
	$(call top_stamp,$< flow/lib/final.tcl $(TOP_FLOW_SDC) $(TOP_SESSION) $(TOP_VIEWS))

$(TOP)/final/ewc_top.odb: $(TOP)/final/inputs.sha1
	$(call top_run,final views,$(TOP)/final/final.log,$(TOP_RUN) CORNERS="slow fast" openroad -no_init -exit flow/lib/final.tcl)

$(eval $(call top_reports,final))

# Stream the GDS with the platform's layer map and merge the cells' and the slice's GDS. Until the
# slice has a GDS of its own, its cell stays empty and the log says so.
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_GDS_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_CELL_GDS := $(foreach vt,L R SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_SLICE_GDS = $(wildcard $(TOP_SLICE_VIEWS)/ewc_slice.gds)

$(TOP)/final/gds.sha1: $(TOP)/final/ewc_top.odb FORCE
	$(call top_stamp,$< $(TOP_SLICE_VIEWS)/ewc_slice.lef $(TOP_SLICE_GDS) $(TOP_PLATFORM)/KLayout/asap7.lyt)

$(TOP)/final/ewc_top.gds: $(TOP)/final/gds.sha1
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
		--output $(TOP)/final/klayout.lyt --reference-dir $(TOP)/final \
		--lef-files $(TOP_GDS_LEFS) $(TOP_SLICE_VIEWS)/ewc_slice.lef
	@if [ -z "$(TOP_SLICE_GDS)" ]; then echo "gds: no $(TOP_SLICE_VIEWS)/ewc_slice.gds, slices left empty and not merged"; fi
	$(call top_run,gds,$(TOP)/final/gds.log,GDS_ALLOW_EMPTY='$(if $(TOP_SLICE_GDS),fakeram.*,fakeram.*|ewc_slice)' \
		klayout -zz -rd design_name=ewc_top -rd in_def=$(TOP)/final/ewc_top.def \
		-rd in_files="$(TOP_CELL_GDS) $(TOP_SLICE_GDS)" -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(TOP)/final/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	@grep -E '^\[(ERROR|WARNING)\]' $(TOP)/final/gds.log | sort | uniq -c | head -20 || true

# the top's own wires on M2 to M7, from the GDS
$(TOP)/final/reports/ewc_top_routing.png: $(TOP)/final/ewc_top.gds flow/lib/routing_picture.py
	@mkdir -p $(@D)
	$(call top_run,routing picture,$(TOP)/final/reports/routing_picture.log,$(PYTHON_EXE) flow/lib/routing_picture.py $< \
		$(TOP_PLATFORM)/KLayout/asap7.lyp $@)

# Sign-off of the routed top. The DRC deck is left out while other checks fail, because it takes
# most of a top run.
TOP_SIGNOFF_ONLY ?=
top-signoff: $(TOP)/final/ewc_top.gds
	signoff run signoff/ewc_top.toml -j $(SIGNOFF_TOP_JOBS) $(if $(TOP_SIGNOFF_ONLY),--only $(TOP_SIGNOFF_ONLY)) \
		--out build/signoff/ewc_top

# Write the bump feed points that signoff/ewc_top.toml includes as its power sources. They follow
# the die and the M9 straps alone, so the floorplan is enough.
top-bumps: $(TOP)/floorplan/ewc_top.odb
	$(call top_run,bump sources,$(TOP)/bumps.log,DATABASE=$< OUTPUT=signoff/ewc_top_bumps.toml openroad -no_init -exit scripts/ewc_top_bump_sources.tcl)

# sign-off's early checks, on the synthesized netlist as CI runs them and on the placed top
early: early-top
early-top: $(TOP)/synth/ewc_top.v
	signoff run signoff/ewc_top.toml --early $<

early-top-place: $(TOP_ODB)
	signoff run signoff/ewc_top.toml --early $<

# Density and congestion maps of the global route, side by side
top-maps: $(TOP)/grt/ewc_top.odb
	$(call top_run,maps,$(TOP)/grt/reports/maps.log,DATABASE=$< BIN_UM=10 OUTPUT=$(TOP)/grt/reports/maps.bins openroad -no_init -exit scripts/placement_maps.tcl)
	@$(PYTHON_EXE) scripts/placement_maps.py $(TOP)/grt/reports/maps.bins $(TOP)/grt/congestion.rpt $(TOP)/grt/reports/maps.png
