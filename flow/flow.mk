FLOW_OUT ?= build/whithorn_pkf
DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export FLOW_OUT
export DESIGN_FILES
export TMPDIR := /tmp

YOSYS := yosys
OPENROAD := openroad -exit -no_init
FLOW_TOOLS = $(PDK_ROOT) $(FLOW_HOME) $(shell $(YOSYS) -V) $(shell $(OPENROAD) -version 2>/dev/null | head -1)
FLOW_COMMON := flow/settings.tcl

.PHONY: synth floorplan scan_replace pdn place detail_place congestion cts route detail_route eco final gds FORCE

synth: $(FLOW_OUT)/synth.v
floorplan: $(FLOW_OUT)/floorplan.odb
scan_replace: $(FLOW_OUT)/scan.odb
pdn: $(FLOW_OUT)/pdn.odb
place: $(FLOW_OUT)/place.odb
detail_place: $(FLOW_OUT)/reports/timing_slow.rpt $(FLOW_OUT)/reports/timing_fast.rpt
congestion: $(FLOW_OUT)/reports/congestion.rpt
cts: $(FLOW_OUT)/cts.odb $(FLOW_OUT)/reports/timing_cts_slow.rpt $(FLOW_OUT)/reports/timing_cts_fast.rpt
route: $(FLOW_OUT)/route.odb $(FLOW_OUT)/reports/timing_route_slow.rpt $(FLOW_OUT)/reports/timing_route_fast.rpt
detail_route: $(FLOW_OUT)/detail_route.odb $(FLOW_OUT)/reports/timing_detail_route_slow.rpt $(FLOW_OUT)/reports/timing_detail_route_fast.rpt
eco: $(FLOW_OUT)/eco.odb
final: $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.v $(FLOW_OUT)/final.gds $(FLOW_OUT)/reports/layout.png $(FLOW_OUT)/reports/timing_final_slow.rpt $(FLOW_OUT)/reports/timing_final_fast.rpt
gds: $(FLOW_OUT)/final.gds $(FLOW_OUT)/reports/layout.png

# A stage runs again when the content of its inputs changes, not their dates.
# Its stamp holds a hash of the inputs and is only rewritten when that
# differs. Stages depend on stamps alone, and a stamp lists the stage before
# only to be computed after it.
define stamp
	@mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	@{ sha256sum $(2) 2>/dev/null; echo "$(FLOW_TOOLS)"; echo "$(STAMP_SETTINGS)"; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# the tool's log is kept, and a failed stage leaves no output behind
define run
	@echo "$(1)"
	@$(2) > $(FLOW_OUT)/logs/$(1).log 2>&1 || { tail -n 40 $(FLOW_OUT)/logs/$(1).log; rm -f $(3); exit 1; }
endef

$(FLOW_OUT)/%.stamp: FORCE
	$(call stamp,$@,$(STAMP_INPUTS))

$(FLOW_OUT)/synth.stamp: STAMP_INPUTS = $(DESIGN_FILES) flow/synth.tcl flow/abc.script $(FLOW_COMMON)
$(FLOW_OUT)/synth.v: $(FLOW_OUT)/synth.stamp
	$(call run,synth,$(YOSYS) -c flow/synth.tcl,$@)

$(FLOW_OUT)/floorplan.stamp: $(FLOW_OUT)/synth.v
$(FLOW_OUT)/floorplan.stamp: STAMP_INPUTS = $(FLOW_OUT)/synth.v flow/floorplan.tcl flow/pins.tcl views/whithorn_pkf.lef flow/open.tcl $(FLOW_COMMON)
$(FLOW_OUT)/floorplan.odb: $(FLOW_OUT)/floorplan.stamp
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl,$@)

$(FLOW_OUT)/scan.stamp: $(FLOW_OUT)/floorplan.odb
$(FLOW_OUT)/scan.stamp: STAMP_INPUTS = $(FLOW_OUT)/floorplan.odb flow/scan_replace.tcl flow/open.tcl $(FLOW_COMMON)
$(FLOW_OUT)/scan.odb: $(FLOW_OUT)/scan.stamp
	$(call run,scan_replace,$(OPENROAD) flow/scan_replace.tcl,$@)

$(FLOW_OUT)/pdn.stamp: $(FLOW_OUT)/scan.odb
$(FLOW_OUT)/pdn.stamp: STAMP_INPUTS = $(FLOW_OUT)/scan.odb flow/pdn.tcl flow/open.tcl $(FLOW_COMMON)
$(FLOW_OUT)/pdn.odb: $(FLOW_OUT)/pdn.stamp
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl,$@)

$(FLOW_OUT)/place.stamp: $(FLOW_OUT)/pdn.odb
$(FLOW_OUT)/place.stamp: STAMP_INPUTS = $(FLOW_OUT)/pdn.odb flow/place.tcl flow/spares.tcl flow/scan_chains.tcl flow/open.tcl constraints/whithorn_pkf.sdc $(FLOW_COMMON)
$(FLOW_OUT)/place.odb: $(FLOW_OUT)/place.stamp
	$(call run,place,$(OPENROAD) flow/place.tcl,$@)

$(FLOW_OUT)/detail_place.stamp: $(FLOW_OUT)/place.odb
$(FLOW_OUT)/detail_place.stamp: STAMP_INPUTS = $(FLOW_OUT)/place.odb flow/detail_place.tcl flow/open.tcl $(FLOW_COMMON)
$(FLOW_OUT)/detail_place.odb: $(FLOW_OUT)/detail_place.stamp
	$(call run,detail_place,$(OPENROAD) flow/detail_place.tcl,$@)

# each corner in a session of its own
$(FLOW_OUT)/timing.stamp: $(FLOW_OUT)/detail_place.odb
$(FLOW_OUT)/timing.stamp: STAMP_INPUTS = $(FLOW_OUT)/detail_place.odb flow/timing.tcl flow/open.tcl constraints/whithorn_pkf.sdc $(FLOW_COMMON)
$(FLOW_OUT)/reports/timing_%.rpt: $(FLOW_OUT)/timing.stamp
	$(call run,timing_$*,env CORNER=$* $(OPENROAD) flow/timing.tcl,$@)

$(FLOW_OUT)/congestion.stamp: $(FLOW_OUT)/detail_place.odb
$(FLOW_OUT)/congestion.stamp: STAMP_INPUTS = $(FLOW_OUT)/detail_place.odb flow/congestion.tcl flow/open.tcl $(FLOW_COMMON)
$(FLOW_OUT)/reports/congestion.rpt: $(FLOW_OUT)/congestion.stamp
	$(call run,congestion,$(OPENROAD) flow/congestion.tcl,$@)

# Timing repair sees every corner at once, after the tree and again on the
# global route. Hold is repaired at the typical corner as well, where
# sign-off found misses that the slow and fast corners did not show.
$(FLOW_OUT)/cts.stamp: $(FLOW_OUT)/detail_place.odb
$(FLOW_OUT)/cts.stamp: STAMP_INPUTS = $(FLOW_OUT)/detail_place.odb flow/cts.tcl flow/open.tcl constraints/whithorn_pkf.sdc $(FLOW_COMMON)
$(FLOW_OUT)/cts.odb: $(FLOW_OUT)/cts.stamp
	$(call run,cts,env CORNERS="slow typical fast" $(OPENROAD) flow/cts.tcl,$@)

$(FLOW_OUT)/route.stamp: $(FLOW_OUT)/cts.odb
$(FLOW_OUT)/route.stamp: STAMP_INPUTS = $(FLOW_OUT)/cts.odb flow/route.tcl flow/diodes.tcl flow/decap.tcl flow/open.tcl constraints/whithorn_pkf.sdc $(FLOW_COMMON)
$(FLOW_OUT)/route.odb: $(FLOW_OUT)/route.stamp
	$(call run,route,env CORNERS="slow typical fast" $(OPENROAD) flow/route.tcl,$@)

# The ECO stage (hold, setup and electrical repair on the extracted wires,
# the touched nets routed again) runs in the routing session, with every
# corner loaded, and writes eco.odb. ECO_REPAIR=0 leaves the routed database
# as it is apart from the net names.
ECO_REPAIR ?= 1
$(FLOW_OUT)/detail_route.stamp: $(FLOW_OUT)/route.odb
$(FLOW_OUT)/detail_route.stamp: STAMP_INPUTS = $(FLOW_OUT)/route.odb flow/detail_route.tcl flow/eco.tcl flow/diodes.tcl flow/open.tcl constraints/whithorn_pkf.sdc $(FLOW_COMMON)
# private, so that the stages before it do not inherit the setting
$(FLOW_OUT)/detail_route.stamp: private STAMP_SETTINGS = ECO_REPAIR=$(ECO_REPAIR)
$(FLOW_OUT)/detail_route.odb: $(FLOW_OUT)/detail_route.stamp
	$(call run,detail_route,env CORNERS="slow typical fast" ECO_REPAIR=$(ECO_REPAIR) $(OPENROAD) flow/detail_route.tcl,$@ $(FLOW_OUT)/eco.odb)
$(FLOW_OUT)/eco.odb: $(FLOW_OUT)/detail_route.odb ;

$(FLOW_OUT)/final.stamp: $(FLOW_OUT)/eco.odb
$(FLOW_OUT)/final.stamp: STAMP_INPUTS = $(FLOW_OUT)/eco.odb flow/final.tcl flow/scan_report.tcl flow/open.tcl $(FLOW_COMMON)
$(FLOW_OUT)/final.odb: $(FLOW_OUT)/final.stamp
	$(call run,final,$(OPENROAD) flow/final.tcl,$@)
$(FLOW_OUT)/final.v $(FLOW_OUT)/final.def $(FLOW_OUT)/reports/scan_chains.rpt: $(FLOW_OUT)/final.odb ;

$(FLOW_OUT)/gds.stamp: $(FLOW_OUT)/final.odb
$(FLOW_OUT)/gds.stamp: STAMP_INPUTS = $(FLOW_OUT)/final.def flow/gds.py
$(FLOW_OUT)/final.gds: $(FLOW_OUT)/gds.stamp
	$(call run,gds,$(PYTHON_EXE) flow/gds.py $(FLOW_OUT)/final.def $@,$@)

$(FLOW_OUT)/reports/layout.png: $(FLOW_OUT)/final.gds $(FLOW_OUT)/final.def flow/picture.py
	$(call run,picture,$(PYTHON_EXE) flow/picture.py $(FLOW_OUT)/final.gds $(FLOW_OUT)/final.def $@,$@)

# timing after each stage, each corner in a session of its own
define stage_timing
$$(FLOW_OUT)/timing_$(1).stamp: $$(FLOW_OUT)/$(1).odb
$$(FLOW_OUT)/timing_$(1).stamp: STAMP_INPUTS = $$(FLOW_OUT)/$(1).odb flow/timing.tcl flow/open.tcl constraints/whithorn_pkf.sdc $$(FLOW_COMMON)
$$(FLOW_OUT)/reports/timing_$(1)_%.rpt: $$(FLOW_OUT)/timing_$(1).stamp
	$$(call run,timing_$(1)_$$*,env STAGE=$(1) CORNER=$$* $$(OPENROAD) flow/timing.tcl,$$@)
endef
$(foreach stage,cts route detail_route final,$(eval $(call stage_timing,$(stage))))

FORCE:
