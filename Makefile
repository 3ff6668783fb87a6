SHELL := /bin/bash
export TMPDIR := /tmp

TOP := whithorn_pkf
CONFIG := signoff/$(TOP).toml
BUILD := build/$(TOP)

.PHONY: all test function bench mutants coverage early floorplan-check floorplan-check-fault ci signoff cases clean views

all: detail_place

-include flow/flow.mk
-include flow/views.mk
include scripts/checks.mk

# testbench, mutants and coverage on the RTL, with the lock and design checks
function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage

# constraints and placement checks on the placed database
early: place
	signoff run $(CONFIG) --early $(BUILD)/place.odb --out build/signoff/early

floorplan-check: place
	openroad -exit -no_init scripts/check_floorplan.tcl

# the check must fail on a database with one macro turned the wrong way
floorplan-check-fault: place
	mkdir -p build/checks
	openroad -exit -no_init scripts/plant_macro_flip.tcl > build/checks/macro_flipped.log 2>&1
	@if CHECK_PLACED_ODB=build/checks/macro_flipped.odb openroad -exit -no_init scripts/check_floorplan.tcl >> build/checks/macro_flipped.log 2>&1; then \
	    echo "floorplan check passed a database with a flipped macro"; exit 1; \
	fi
	@grep -q "^FAIL macro .*u_ram3" build/checks/macro_flipped.log || { echo "floorplan check failed, but not on the flipped macro"; exit 1; }
	@echo "floorplan check caught the flipped macro"

# what CI runs on every landing
test: function carry-test carry-test-fault root-merge-test root-merge-test-fault centre-reset-test centre-reset-test-fault \
    flush-case-1.1 record-engine-test-1.1 record-engine-test record-engine-proof-1.1 record-engine-proof \
    antenna-check-fault place early floorplan-check floorplan-check-fault

ci: test

# test cases and their expected results
cases:
	python3 tests/cases/generate.py

# whole sign-off from a clean checkout: the command, then the project's own
# checks on the final netlist and the routed database with the command's
# extracted parasitics, all of them run whatever the verdict
SIGNOFF_OUT := build/signoff/$(TOP)
# --record to renew runs/signoff.csv from this run, --release for a release
SIGNOFF_ARGS ?=

signoff/$(TOP).power.toml: $(BUILD)/pdn.odb scripts/power_sources.tcl
	openroad -exit -no_init scripts/power_sources.tcl

# The views need sign-off's extraction and are compared by sign-off with the
# committed ones, so the extraction runs first on its own.
signoff: final signoff/$(TOP).power.toml
	@status=0; \
	signoff run $(CONFIG) --only parasitics --out $(SIGNOFF_OUT)_parasitics || status=1; \
	$(MAKE) --no-print-directory views VIEWS_SIGNOFF=$(SIGNOFF_OUT)_parasitics || status=1; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k checks \
	    RESET_NETLISTS="$(BUILD)/synth.v $(BUILD)/final.v" \
	    SCAN_SOURCE=$(BUILD)/final.odb \
	    TARGETS_ODB=$(BUILD)/final.odb \
	    TARGETS_SPEF_slow=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	    TARGETS_SPEF_fast=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD) build/signoff build/rel11 build/checks build/formal
