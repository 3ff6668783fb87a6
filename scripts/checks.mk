CHECKS_OUT := build/checks
# the scripts' own build folders, and the design description of the RTL that the reset check reads
RESET_DESIGN ?= design.json
export CHECKS_OUT RESET_DESIGN
CHECKS_DESIGN := build/whithorn_pkf

# netlists for the reset check, and the database and chain report for the scan check
RESET_NETLISTS ?= $(CHECKS_DESIGN)/synth.v
SCAN_SOURCE ?= $(CHECKS_DESIGN)/detail_place.odb
SCAN_REPORT ?= $(CHECKS_DESIGN)/reports/scan_chains.rpt
TARGETS_ODB ?= $(CHECKS_DESIGN)/detail_place.odb
TARGETS_FLOORPLAN_ODB ?= $(CHECKS_DESIGN)/floorplan.odb
TARGETS_CORNERS ?= slow fast
TARGETS_SPEF_slow ?=
TARGETS_SPEF_fast ?=
export TARGETS_SPEF_slow TARGETS_SPEF_fast

# the streamed layout and its DEF for the antenna check
PYTHON_EXE ?= python3
ANTENNA_GDS ?= $(CHECKS_DESIGN)/final.gds
ANTENNA_DEF ?= $(CHECKS_DESIGN)/final.def

OPENROAD_LOG_FILTER := awk '/^Targets at/ { shown = 1 } shown || /^TARGETS FAIL|^Error|^fault /'

.PHONY: checks checks-fault reset-check reset-check-fault scan-check scan-check-fault targets-report targets-report-fault \
    antenna-check antenna-check-fault \
    carry-test carry-test-fault root-merge-test root-merge-test-fault centre-reset-test centre-reset-test-fault \
    base-report rel11-rtl flush-case-1.1 flush-case-1.1-long flush-case record-engine-test-1.1 record-engine-test record-engine-proof-1.1 record-engine-proof

# cell counts by kind and the spare clusters' reach, for the run records
BASE_ODB ?= $(CHECKS_DESIGN)/final.odb
# the typical corner's extraction for the net capacitance; empty for the placement estimate
BASE_SPEF ?=

checks: reset-check scan-check targets-report antenna-check

checks-fault: reset-check-fault scan-check-fault targets-report-fault antenna-check-fault

reset-check:
	scripts/reset_sim.sh rtl
	@for netlist in $(RESET_NETLISTS); do scripts/reset_sim.sh $$netlist || exit 1; done

# PEAK_COUNT across its bit-27 carry, from a preset that no port can reach
carry-test:
	scripts/carry_test.sh

# the surviving root of a merge, on the labeler alone
root-merge-test:
	scripts/root_merge_test.sh

# the first pass's output in the enabled cycles after a core reset
centre-reset-test:
	scripts/centre_reset_test.sh

base-report:
	@mkdir -p $(CHECKS_OUT)/base
	ODB=$(BASE_ODB) openroad -exit -no_init scripts/cell_kinds.tcl > $(CHECKS_OUT)/base/cell_kinds.log 2>&1 \
	    || { cat $(CHECKS_OUT)/base/cell_kinds.log; exit 1; }
	ODB=$(BASE_ODB) openroad -exit -no_init scripts/spare_reach.tcl > $(CHECKS_OUT)/base/spare_reach.log 2>&1 \
	    || { cat $(CHECKS_OUT)/base/spare_reach.log; exit 1; }
	ODB=$(BASE_ODB) SPEF=$(BASE_SPEF) openroad -exit -no_init scripts/net_capacitance.tcl > $(CHECKS_OUT)/base/net_capacitance.log 2>&1 \
	    || { cat $(CHECKS_OUT)/base/net_capacitance.log; exit 1; }
	@sed -n '/^kind /,$$p' $(CHECKS_OUT)/base/cell_kinds.log
	@sed -n '/^net capacitance/,$$p' $(CHECKS_OUT)/base/net_capacitance.log
	@sed -n '/^clusters /,$$p' $(CHECKS_OUT)/base/spare_reach.log

scan-check:
	scripts/scan_shift.sh $(SCAN_SOURCE) $(SCAN_REPORT)

# the kit's antenna deck with a driver counted only from the metal that joins it
antenna-check:
	scripts/antenna_check.sh $(ANTENNA_GDS) whithorn_pkf $(CHECKS_OUT)/antenna $(ANTENNA_DEF)

# each corner in a session of its own, both run before the verdict
targets-report:
	@mkdir -p $(CHECKS_OUT)/targets
	@status=0; \
	for corner in $(TARGETS_CORNERS); do \
	    CORNER=$$corner TARGETS_ODB=$(TARGETS_ODB) TARGETS_FLOORPLAN_ODB=$(TARGETS_FLOORPLAN_ODB) TARGETS_WORK=$(CHECKS_OUT)/targets \
	        openroad -exit -no_init scripts/report_targets.tcl \
	        > $(CHECKS_OUT)/targets/$$corner.log 2>&1 || status=1; \
	    $(OPENROAD_LOG_FILTER) $(CHECKS_OUT)/targets/$$corner.log; \
	done; \
	exit $$status

# Each fault target passes only when its check fails on the planted fault.
reset-check-fault:
	@mkdir -p $(CHECKS_OUT)/reset
	@scripts/reset_sim.sh --fault > $(CHECKS_OUT)/reset/fault.txt; status=$$?; \
	cat $(CHECKS_OUT)/reset/fault.txt; \
	test $$status -ne 0 && grep -q '^m_peak_tvalid unknown' $(CHECKS_OUT)/reset/fault.txt \
	    && echo "the reset check finds the planted fault"

carry-test-fault:
	@mkdir -p $(CHECKS_OUT)/carry
	@scripts/carry_test.sh --fault > $(CHECKS_OUT)/carry/fault.txt; status=$$?; \
	cat $(CHECKS_OUT)/carry/fault.txt; \
	test $$status -ne 0 && grep -q '^BENCH FAIL carry: PEAK_COUNT reads 00000000 after peak 3' $(CHECKS_OUT)/carry/fault.txt \
	    && echo "the carry test finds the planted fault"

root-merge-test-fault:
	@mkdir -p $(CHECKS_OUT)/root_merge
	@scripts/root_merge_test.sh --fault > $(CHECKS_OUT)/root_merge/fault.txt; status=$$?; \
	cat $(CHECKS_OUT)/root_merge/fault.txt; \
	test $$status -ne 0 && grep -q '^BENCH FAIL merge: the run of the merging pixel at row 4, column 61 is flushed to label 16, expected root 1$$' \
	    $(CHECKS_OUT)/root_merge/fault.txt \
	    && echo "the root merge test finds the planted fault"

centre-reset-test-fault:
	@mkdir -p $(CHECKS_OUT)/centre_reset
	@scripts/centre_reset_test.sh --fault > $(CHECKS_OUT)/centre_reset/fault.txt; status=$$?; \
	cat $(CHECKS_OUT)/centre_reset/fault.txt; \
	test $$status -ne 0 && grep -q '^BENCH FAIL centre_reset: round 1: enabled cycle 7 after the release gives centre word 8185, expected 0000$$' \
	    $(CHECKS_OUT)/centre_reset/fault.txt \
	    && echo "the centre reset test finds the planted fault"

scan-check-fault:
	@mkdir -p $(CHECKS_OUT)/scan
	@scripts/scan_shift.sh $(SCAN_SOURCE) $(SCAN_REPORT) --fault > $(CHECKS_OUT)/scan/fault.txt; status=$$?; \
	cat $(CHECKS_OUT)/scan/fault.txt; \
	test $$status -ne 0 && grep -q '^SCAN CHECK FAIL chain' $(CHECKS_OUT)/scan/fault.txt \
	    && echo "the scan check finds the planted fault"

# An inverter whose input reaches a long Metal3 wire must fail on Metal3,
# also with a diode that only Metal4 joins, and pass once a diode cell
# joins that input on Metal2.
ANTENNA_FAULT := $(CHECKS_OUT)/antenna/fault

antenna-check-fault:
	@mkdir -p $(ANTENNA_FAULT)
	@$(PYTHON_EXE) scripts/antenna_fault.py $(ANTENNA_FAULT)/fault.gds
	@scripts/antenna_check.sh $(ANTENNA_FAULT)/fault.gds fault_no_diode $(ANTENNA_FAULT)/no_diode; status=$$?; \
	test $$status -ne 0 && grep -q '^ANTENNA FAIL: [0-9]* items' $(ANTENNA_FAULT)/no_diode/antenna_check.txt \
	    && awk '$$1 == "FAIL" && $$2 == "Ant.b_Metal3" && $$4 > 220 { found = 1 } END { exit !found }' \
	        $(ANTENNA_FAULT)/no_diode/antenna_check.txt \
	    && echo "the antenna check finds the Metal3 wire on the inverter input"
	@scripts/antenna_check.sh $(ANTENNA_FAULT)/fault.gds fault_diode_above $(ANTENNA_FAULT)/diode_above; status=$$?; \
	test $$status -ne 0 && awk '$$1 == "FAIL" && $$2 == "Ant.b_Metal3" && $$4 > 220 { found = 1 } END { exit !found }' \
	        $(ANTENNA_FAULT)/diode_above/antenna_check.txt \
	    && echo "the antenna check finds the Metal3 wire whose diode only Metal4 joins"
	@scripts/antenna_check.sh $(ANTENNA_FAULT)/fault.gds fault_diode $(ANTENNA_FAULT)/diode \
	    && echo "the antenna check passes the same wire with the diode cell joined on Metal2"

# Three cases, each in a session of its own: exceptions on both paths, cut
# pins with the broadcast taken out of setup, and the enable register cut
# from its net.
TARGETS_FAULT_RUN = CORNER=slow TARGETS_ODB=$(TARGETS_ODB) TARGETS_FLOORPLAN_ODB=$(TARGETS_FLOORPLAN_ODB) \
    openroad -exit -no_init scripts/report_targets.tcl

targets-report-fault:
	@mkdir -p $(CHECKS_OUT)/targets/fault_exceptions $(CHECKS_OUT)/targets/fault_pins $(CHECKS_OUT)/targets/fault_enable
	@cp constraints/whithorn_pkf.sdc $(CHECKS_OUT)/targets/fault.sdc
	@echo 'set_multicycle_path 2 -setup -from [get_cells u_pixel_in.en_reg]' >> $(CHECKS_OUT)/targets/fault.sdc
	@echo 'set_false_path -to [get_pins {u_labeler.u_merge_table.table_root[0]_reg/D}]' >> $(CHECKS_OUT)/targets/fault.sdc
	@TARGETS_SDC=$(CHECKS_OUT)/targets/fault.sdc TARGETS_WORK=$(CHECKS_OUT)/targets/fault_exceptions $(TARGETS_FAULT_RUN) \
	    > $(CHECKS_OUT)/targets/fault.log 2>&1; status=$$?; \
	$(OPENROAD_LOG_FILTER) $(CHECKS_OUT)/targets/fault.log; \
	test $$status -ne 0 && grep -q '^en exceptions .*FAIL$$' $(CHECKS_OUT)/targets/fault.log \
	    && grep -q '^broadcast exceptions .*FAIL$$' $(CHECKS_OUT)/targets/fault.log \
	    && grep -q '^broadcast setup .*path ends of [0-9]* .*FAIL$$' $(CHECKS_OUT)/targets/fault.log \
	    && echo "the targets report finds the planted exceptions and the path end they take out"
	@cp constraints/whithorn_pkf.sdc $(CHECKS_OUT)/targets/fault_pins.sdc
	@echo 'set_false_path -setup -to [get_pins u_labeler.u_merge_table.table_root*_reg/D]' >> $(CHECKS_OUT)/targets/fault_pins.sdc
	@TARGETS_FAULT="gate macro" TARGETS_SDC=$(CHECKS_OUT)/targets/fault_pins.sdc TARGETS_WORK=$(CHECKS_OUT)/targets/fault_pins \
	    $(TARGETS_FAULT_RUN) > $(CHECKS_OUT)/targets/fault_pins.log 2>&1; status=$$?; \
	$(OPENROAD_LOG_FILTER) $(CHECKS_OUT)/targets/fault_pins.log; \
	test $$status -ne 0 && grep -q '^en gated flops .*clocks no flop .*FAIL$$' $(CHECKS_OUT)/targets/fault_pins.log \
	    && grep -q '^en macro enables .*not u_row_store.u_ram0.u_macro/A_MEN .*FAIL$$' $(CHECKS_OUT)/targets/fault_pins.log \
	    && grep -q '^broadcast worst path .*FAIL$$' $(CHECKS_OUT)/targets/fault_pins.log \
	    && echo "the targets report finds the cut gate clock, the cut macro enable and the broadcast out of setup"
	@TARGETS_FAULT=enable TARGETS_WORK=$(CHECKS_OUT)/targets/fault_enable $(TARGETS_FAULT_RUN) \
	    > $(CHECKS_OUT)/targets/fault_enable.log 2>&1; status=$$?; \
	$(OPENROAD_LOG_FILTER) $(CHECKS_OUT)/targets/fault_enable.log; \
	test $$status -ne 0 && grep -q '^en tree .*FAIL$$' $(CHECKS_OUT)/targets/fault_enable.log \
	    && grep -q '^en path ends .*FAIL$$' $(CHECKS_OUT)/targets/fault_enable.log \
	    && grep -q '^en loads .*FAIL$$' $(CHECKS_OUT)/targets/fault_enable.log \
	    && grep -q '^en setup .*no \(constrained \)\?path end.*FAIL$$' $(CHECKS_OUT)/targets/fault_enable.log \
	    && echo "the targets report finds the enable register cut from its net"

# Release 1.1's RTL, which carries the flush-queue erratum: rtl/ with the
# record engine's correction (eco/rtl.patch) taken out again, made afresh
# each time
REL11_RTL := build/rel11/rtl
rel11-rtl:
	@rm -rf $(REL11_RTL)
	@mkdir -p $(dir $(REL11_RTL))
	@cp -r rtl $(REL11_RTL)
	cd $(dir $(REL11_RTL)) && patch -R -p1 --no-backup-if-mismatch --quiet < $(CURDIR)/eco/rtl.patch

# the erratum, which must still show on release 1.1's RTL, and the same
# cases on rtl/, where they must pass
flush-case-1.1: rel11-rtl
	scripts/flush_case_test.sh --expect-fail flush_pairs $(REL11_RTL)

flush-case-1.1-long: rel11-rtl
	scripts/flush_case_test.sh --expect-fail flush_pairs_long $(REL11_RTL)

flush-case:
	@for name in flush_pairs flush_pairs_long flush_row_end flush_triple_row_end flush_triple_cut merges_flush; do \
	    scripts/flush_case_test.sh $$name rtl || exit 1; \
	done

# the record engine alone under the labeler's flush streams: release 1.1
# must overflow its flush queue, rtl/ must not
record-engine-test-1.1: rel11-rtl
	scripts/record_engine_test.sh $(REL11_RTL) --expect-fail

record-engine-test:
	scripts/record_engine_test.sh rtl

# the record engine's queue bound and record order, proved with SymbiYosys,
# and release 1.1, which must fail the queue bound with a counterexample
record-engine-proof-1.1: rel11-rtl
	scripts/record_engine_proof.sh $(REL11_RTL) --expect-fail

record-engine-proof:
	scripts/record_engine_proof.sh rtl
