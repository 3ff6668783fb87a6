# Release 1.2: the record engine's patch, applied to a copy of release 1.1's
# RTL and put into release 1.1's routed database as a functional ECO.
ECO_RTL := build/eco/rtl
ECO_OUT := build/whithorn_pkf_eco
ECO_CONFIG := signoff/$(TOP)_eco.toml
ECO_SIGNOFF_OUT := build/signoff/$(TOP)_eco
ECO_FILES = $(patsubst rtl/%,$(ECO_RTL)/%,$(DESIGN_FILES))
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
# --record or --release for the ECO's sign-off run
ECO_SIGNOFF_ARGS ?=

.PHONY: eco-rtl eco-synth eco eco-views eco-views-update eco-signoff eco-checks eco-function eco-frozen eco-views-compare

eco-rtl: $(ECO_RTL)/.patched
eco-synth: $(ECO_OUT)/synth.v
eco: $(ECO_OUT)/final.odb $(ECO_OUT)/final.gds $(ECO_OUT)/reports/layout.png

define eco_run
	@mkdir -p $(ECO_OUT)/logs $(ECO_OUT)/reports
	@echo "eco $(1)"
	@$(2) > $(ECO_OUT)/logs/$(1).log 2>&1 || { tail -n 40 $(ECO_OUT)/logs/$(1).log; rm -f $(3); exit 1; }
endef

# the copy is made again only when the patch or the RTL changes
$(ECO_RTL)/.patched: eco/rtl.patch $(DESIGN_FILES)
	@rm -rf $(ECO_RTL)
	@mkdir -p $(dir $(ECO_RTL))
	cp -r rtl $(ECO_RTL)
	cd $(dir $(ECO_RTL)) && patch -p1 --no-backup-if-mismatch --quiet < $(CURDIR)/eco/rtl.patch
	@touch $@

$(ECO_OUT)/synth.stamp: $(ECO_RTL)/.patched FORCE
	@mkdir -p $(ECO_OUT)
	@{ sha256sum $(ECO_FILES) flow/synth.tcl flow/abc.script $(FLOW_COMMON); echo "$(FLOW_TOOLS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_OUT)/synth.v: $(ECO_OUT)/synth.stamp
	$(call eco_run,synth,env FLOW_OUT=$(ECO_OUT) DESIGN_FILES="$(ECO_FILES)" $(YOSYS) -c flow/synth.tcl,$@)

# the changed inputs' cones, from the routed netlist of release 1.1
$(ECO_OUT)/cones.stamp: $(ECO_OUT)/synth.v $(BUILD)/final.odb FORCE
	@{ sha256sum $(ECO_OUT)/synth.v $(BUILD)/final.v $(BUILD)/final.def eco/cones.py; echo "$(FLOW_TOOLS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_OUT)/edits.tcl: $(ECO_OUT)/cones.stamp
	$(call eco_run,cones,python3 eco/cones.py $(ECO_LIBERTY) $(BUILD)/final.v $(BUILD)/final.def $(ECO_OUT)/synth.v $@ $(ECO_OUT)/reports/cones.txt,$@)

# The patch's cells are placed in one session (eco/functional.tcl, which
# writes eco_placed.odb), then routed, repaired on the extracted wires and
# filled in another (eco/route.tcl, eco/repair.tcl), since the router cannot
# read its own wires back from a database that a detailed routing session
# saved (DRT-1010). eco_routed.odb is the routed database before the repair.
$(ECO_OUT)/final.stamp: $(ECO_OUT)/edits.tcl FORCE
	@{ sha256sum $(ECO_OUT)/edits.tcl $(BUILD)/final.odb eco/functional.tcl eco/route.tcl eco/repair.tcl eco/common.tcl eco/extract.tcl eco/clock_slew.tcl flow/open.tcl flow/scan_report.tcl constraints/whithorn_pkf.sdc $(FLOW_COMMON); echo "$(FLOW_TOOLS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_OUT)/final.odb: $(ECO_OUT)/final.stamp
	$(call eco_run,functional,env FLOW_OUT=$(ECO_OUT) ECO_BASE=$(BUILD)/final.odb ECO_EDITS=$(ECO_OUT)/edits.tcl CORNERS="slow typical fast" $(OPENROAD) eco/functional.tcl,$@ $(ECO_OUT)/final.def $(ECO_OUT)/final.v)
	$(call eco_run,route,env FLOW_OUT=$(ECO_OUT) CORNERS="slow typical fast" $(OPENROAD) eco/route.tcl,$@ $(ECO_OUT)/final.def $(ECO_OUT)/final.v)
$(ECO_OUT)/final.v $(ECO_OUT)/final.def $(ECO_OUT)/reports/scan_chains.rpt: $(ECO_OUT)/final.odb ;

$(ECO_OUT)/gds.stamp: $(ECO_OUT)/final.odb FORCE
	@{ sha256sum $(ECO_OUT)/final.def flow/gds.py; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_OUT)/final.gds: $(ECO_OUT)/gds.stamp
	$(call eco_run,gds,$(PYTHON_EXE) flow/gds.py $(ECO_OUT)/final.def $@,$@)

$(ECO_OUT)/reports/layout.png: $(ECO_OUT)/final.gds $(ECO_OUT)/final.def flow/picture.py
	$(call eco_run,picture,$(PYTHON_EXE) flow/picture.py $(ECO_OUT)/final.gds $(ECO_OUT)/final.def $@,$@)

eco-views:
	$(MAKE) --no-print-directory views VIEWS_OUT=$(ECO_OUT)/views VIEWS_ODB=$(ECO_OUT)/final.odb VIEWS_GDS=$(ECO_OUT)/final.gds \
	    VIEWS_NETLIST=$(ECO_OUT)/final.v VIEWS_SIGNOFF=$(ECO_SIGNOFF_OUT)_parasitics

# the ECO's sign-off, as the block's: extraction, views, the run, own checks
eco-signoff: eco
	@status=0; \
	signoff run $(ECO_CONFIG) --only parasitics --out $(ECO_SIGNOFF_OUT)_parasitics || status=1; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	signoff run $(ECO_CONFIG) $(ECO_SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

eco-checks: eco-rtl
	$(MAKE) --no-print-directory checks CHECKS_OUT=build/checks_eco \
	    RESET_DESIGN=eco/design.json \
	    RESET_NETLISTS="$(ECO_OUT)/synth.v $(ECO_OUT)/final.v" \
	    SCAN_SOURCE=$(ECO_OUT)/final.odb SCAN_REPORT=$(ECO_OUT)/reports/scan_chains.rpt \
	    TARGETS_ODB=$(ECO_OUT)/final.odb \
	    TARGETS_SPEF_slow=$(ECO_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	    TARGETS_SPEF_fast=$(ECO_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef

# the block's bench and the erratum's cases on the patched RTL
eco-function: eco-rtl
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_function

# The [frozen] table lists the cells that the ECO removed or moved, so only
# this target renews it, from the DEF files of both layouts.
eco-frozen: $(ECO_OUT)/final.odb
	python3 eco/frozen.py $(BUILD)/final.def $(ECO_OUT)/final.def signoff/$(TOP)_eco.frozen.toml

# The committed Liberty of release 1.2 is sign-off's reference for the views
# just built ([[rebuilt]]), so only this target renews it. The LEF stays
# release 1.1's, which the ECO keeps.
eco-views-update:
	@mkdir -p views/eco
	cp $(ECO_OUT)/views/$(VIEW)_$(VIEWS_NAME_slow).lib $(ECO_OUT)/views/$(VIEW)_$(VIEWS_NAME_fast).lib views/eco/

# The arcs of release 1.2's committed Liberty views against release 1.1's,
# the largest differences first, at each corner
eco-views-compare:
	@status=0; \
	for name in slow_1p08V_125C fast_1p32V_m40C; do \
	    echo "Liberty at $$name: views/$(TOP)_$$name.lib (release 1.1) to views/eco/$(TOP)_$$name.lib (release 1.2)"; \
	    python3 scripts/liberty_compare.py views/$(TOP)_$$name.lib views/eco/$(TOP)_$$name.lib 20 || status=1; \
	done; \
	exit $$status
