SHELL := /bin/bash
export TMPDIR := /tmp

TOP := whithorn_pkf
CONFIG := signoff/$(TOP).toml
BUILD := build/$(TOP)

.PHONY: all test function bench mutants coverage early floorplan-check floorplan-check-fault ci signoff cases clean

all: detail_place

-include flow/flow.mk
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
test: function place early floorplan-check floorplan-check-fault

ci: test

# test cases and their expected results
cases:
	python3 tests/cases/generate.py

# whole sign-off from a clean checkout
signoff: final
	signoff run $(CONFIG) --out build/signoff/$(TOP)

clean:
	rm -rf $(BUILD) build/signoff
