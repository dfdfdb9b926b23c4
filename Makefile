# wdf_engine
SHELL := /bin/bash

.PHONY: all
all: place

include tools/tools.mk
include flow/flow.mk
include tools/checks.mk
include eco/eco.mk

SIGNOFF_CONFIG := signoff/wdf_engine.toml
SIGNOFF_ONLY ?= lock,design,bench
SIGNOFF := signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD)

# Checks of every landing, as CI runs them: release 1.2's sources, bench, mutants and ECO layout
# with its routed checks, and the layouts of releases 1.0 and 1.1 that it starts from. The groups
# run in order. In a group, the lanes (split by commas) run side by side, and the steps of a lane
# (joined by +) one after another.
# The first lane of a group takes THREADS and the others CHECK_SIDE_THREADS. Every step runs,
# with its output in a log of its own that is printed when its group ends, and the target
# fails at the end unless every step has a line that says it passed.
CHECK_PLAN := place,model-tests+eco2-model-tests+eco2-signoff-sources \
	layout,check-floorplan+early,eco2-mutants \
	eco2-gds,routed+release-def \
	eco2-routed+eco-def+eco2-def,eco2-equivalence+eco2-make-targets,eco2-make-fourstate+eco2-make-scan-shift
CHECK_SIDE_THREADS := 4
CHECK_LOGS := $(BUILD)/reports/check

.PHONY: check check-faults layout model-tests signoff-sources early routed signoff signoff-run

check:
	@mkdir -p $(CHECK_LOGS)
	@: > $(BUILD)/reports/check.txt
	@for group in $(CHECK_PLAN); do \
		threads=$(THREADS); \
		for lane in $${group//,/ }; do \
			( for step in $${lane//+/ }; do \
				start=$$(date +%s); \
				if $(MAKE) --no-print-directory $$step THREADS=$$threads > $(CHECK_LOGS)/$$step.log 2>&1; then \
					result=passed; \
				else \
					result=FAILED; \
				fi; \
				printf 'check: %-16s %-7s %5d s\n' $$step $$result $$(( $$(date +%s) - start )) >> $(BUILD)/reports/check.txt; \
			done ) & \
			threads=$(CHECK_SIDE_THREADS); \
		done; \
		wait; \
		for step in $${group//[,+]/ }; do \
			echo "check: output of $$step"; \
			cat $(CHECK_LOGS)/$$step.log; \
		done; \
	done; \
	cat $(BUILD)/reports/check.txt; \
	steps=$$(echo $(CHECK_PLAN) | tr ' ,+' '\n\n\n' | grep -c .); \
	passed=$$(grep -c '^check: .* passed ' $(BUILD)/reports/check.txt); \
	if [ "$$passed" != "$$steps" ]; then echo "check: failed, $$passed of $$steps steps passed"; exit 1; fi; \
	echo "check: all $$steps steps passed"

# the routed layout and the netlists of the ECO stage, for the checks that read them
layout: gds $(BUILD)/$(ROUTED_STAGE).v $(BUILD)/$(ROUTED_STAGE)_functional.v

# The whole sign-off of a build from a clean checkout: the flow to GDS and the hand-off views,
# the sign-off command with every check, and the project's own scripts for the targets that
# the command does not measure. Every step runs; only SIGNOFF PASS passes the command's step.
# make signoff builds the layouts of releases 1.0 and 1.1, holds their DEFs to their run
# records, and runs the steps on the ECO of release 1.2.
SIGNOFF_STEPS := gds views signoff-run check-views targets power-ratios equivalence scan-shift fourstate

.PHONY: signoff-steps

signoff:
	@failed=""; \
	$(MAKE) --no-print-directory release-def || failed="$$failed release-1.0-def"; \
	$(MAKE) --no-print-directory eco-def || failed="$$failed release-1.1-def"; \
	$(MAKE) --no-print-directory eco2-signoff || failed="$$failed release-1.2"; \
	$(MAKE) --no-print-directory views eco2-lef-pins || failed="$$failed lef-pins"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: release 1.2 passed every step"

signoff-steps:
	@mkdir -p $(BUILD)/reports
	@: > $(BUILD)/reports/signoff.txt
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then result=passed; else result=FAILED; failed="$$failed $$step"; fi; \
		printf 'signoff: %-16s %-7s %5d s\n' $$step $$result $$(( $$(date +%s) - start )) | tee -a $(BUILD)/reports/signoff.txt; \
	done; \
	cat $(BUILD)/reports/signoff.txt; \
	if [ -n "$$failed" ]; then echo "signoff: $(BUILD) failed:$$failed"; exit 1; fi

# The release's final DEF against the checksum of its run record, and the same check shown
# failing on a DEF written by a changed flow script (one filler cell a site to the east)
RELEASE_DEF_RECORD := runs/release_1_0_def.txt

.PHONY: release-def release-def-faults

release-def: $(FINAL).def
	tests/release/def_checksum.sh $(FINAL).def $(RELEASE_DEF_RECORD)

release-def-faults: $(BUILD)/$(ROUTED_STAGE).odb
	rm -rf $(BUILD)/faults/release_def
	mkdir -p $(BUILD)/faults/release_def/flow
	cp flow/*.tcl $(BUILD)/faults/release_def/flow/
	ln -s $(abspath $(BUILD)/$(ROUTED_STAGE).odb) $(BUILD)/faults/release_def/$(ROUTED_STAGE).odb
	sed -i '/^write_def/i set filler [lindex [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] { $$inst getName }] FILLER*] 0]\nset inst [[ord::get_db_block] findInst $$filler]\n$$inst setLocation [expr {[lindex [$$inst getLocation] 0] + 54}] [lindex [$$inst getLocation] 1]' \
		$(BUILD)/faults/release_def/flow/final.tcl
	BUILD_DIR=$(BUILD)/faults/release_def $(LAYOUT) $(BUILD)/faults/release_def/flow/final.tcl > $(LOGS)/release_def_fault.log 2>&1 || { tail -20 $(LOGS)/release_def_fault.log; exit 1; }
	! tests/release/def_checksum.sh $(BUILD)/faults/release_def/final/$(DESIGN).def $(RELEASE_DEF_RECORD)
	@echo "release-def: the DEF of the changed flow script fails, as it should"

# Six cores keep a whole run within the machine's memory. SIGNOFF_RUN_ARGS=--release holds the
# run of make signoff to the release bars.
SIGNOFF_THREADS ?= 6
SIGNOFF_RUN_ARGS ?=

signoff-run: gds
	@mkdir -p $(LOGS)
	$(SIGNOFF) -j $(SIGNOFF_THREADS) $(SIGNOFF_RUN_ARGS) --out $(BUILD)/signoff 2>&1 | tee $(LOGS)/signoff.log; \
		status=$${PIPESTATUS[0]}; \
		[[ $$status -eq 0 && $$(grep '^SIGNOFF ' $(LOGS)/signoff.log | tail -n 1) =~ ^SIGNOFF\ PASS ]]

# The release bars on the build of make signoff, with nothing allowed open
.PHONY: release
release: gds
	@mkdir -p $(LOGS)
	$(SIGNOFF) -j $(SIGNOFF_THREADS) --release --out $(BUILD)/signoff_release 2>&1 | tee $(LOGS)/release.log; \
		status=$${PIPESTATUS[0]}; \
		[[ $$status -eq 0 && $$(grep '^SIGNOFF ' $(LOGS)/release.log | tail -n 1) =~ ^SIGNOFF\ PASS ]]

# the checks shown failing on broken copies, outside CI
check-faults: fourstate-faults scan-shift-faults equivalence-faults targets-faults power-ratios-faults isolation-faults check-views-faults \
	release-def-faults eco-equivalence-faults eco-lef-pins-faults eco2-equivalence-faults eco2-lef-pins-faults

model-tests:
	python3 -m pytest -q tests/model

signoff-sources:
	$(SIGNOFF) -j $(THREADS) --only $(SIGNOFF_ONLY) --out $(BUILD)/signoff_sources

# The source checks again with coverage and mutants, which repeat every bench run many times.
# CI runs this beside the routing, and every line of the two checks must pass.
.PHONY: mutants
mutants:
	@mkdir -p $(LOGS)
	$(SIGNOFF) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_mutants 2>&1 \
		| tee $(LOGS)/mutants.log; \
		status=$${PIPESTATUS[0]}; \
		[[ $$status -eq 0 ]] && grep -q '^PASS  coverage' $(LOGS)/mutants.log \
		&& grep -q '^PASS  mutants' $(LOGS)/mutants.log

# constraints and taps of the placed design; the best verdict here is SIGNOFF PARTIAL
early: $(BUILD)/3_3_placed.odb
	@mkdir -p $(LOGS)
	$(SIGNOFF) -j $(THREADS) --early $(BUILD)/3_3_placed.def --out $(BUILD)/signoff_early 2>&1 | tee $(LOGS)/early.log; \
		status=$${PIPESTATUS[0]}; \
		verdict=$$(grep '^SIGNOFF ' $(LOGS)/early.log | tail -n 1); \
		[[ $$status -eq 0 && $$verdict =~ ^SIGNOFF\ (PARTIAL|OPEN) ]]

# The routed layout against the checks that need no simulation: placement, macros, supplies,
# routes, constraints and slack. A miss passes only where a pending list (tb/pending or
# signoff/pending) names it.
ROUTED_CHECKS := placement,macros,grid,routing,antenna,constrained,exceptions,slack

routed: gds
	@mkdir -p $(LOGS)
	$(SIGNOFF) -j $(THREADS) --only $(ROUTED_CHECKS) --out $(BUILD)/signoff_routed 2>&1 | tee $(LOGS)/routed.log; \
		status=$${PIPESTATUS[0]}; \
		verdict=$$(grep '^SIGNOFF ' $(LOGS)/routed.log | tail -n 1); \
		[[ $$status -eq 0 && $$verdict =~ ^SIGNOFF\ (PARTIAL|OPEN) ]]

# netlists of a checkpoint, whole and for the equivalence check
$(BUILD)/%.v $(BUILD)/%_functional.v &: $(BUILD)/%.odb flow/write_netlist.tcl
	@mkdir -p $(LOGS)
	CHECKPOINT=$* $(LAYOUT) flow/write_netlist.tcl > $(LOGS)/write_netlist_$*.log 2>&1 || { tail -20 $(LOGS)/write_netlist_$*.log; exit 1; }

# The hand-off views read as the chip reads them, held against the final layout and the port
# timing of the sign-off run, and the same check shown failing on broken copies of the views
SIGNOFF_TIMING ?= $(BUILD)/signoff/timing
VIEW_FILES := $(foreach corner,slow fast,$(VIEWS)/$(DESIGN)_$(corner).lib) $(addprefix $(VIEWS)/$(DESIGN).,sdc lef v)

.PHONY: check-views check-views-faults

check-views: $(VIEW_FILES) $(VIEW_ARRIVALS) $(FINAL).def
	tests/views/check_views.sh $(VIEWS) $(FINAL).def $(VIEW_ARRIVALS) $(SIGNOFF_TIMING) \
		$(BUILD)/check_views $(BUILD)/reports/check_views.txt

check-views-faults: $(VIEW_FILES) $(VIEW_ARRIVALS) $(FINAL).def
	tests/views/views_faults.sh $(VIEWS) $(FINAL).def $(VIEW_ARRIVALS) $(SIGNOFF_TIMING) $(BUILD)/faults/views

# Standard-cell power at idle and with 16 channels against full load, from the testbench's runs
# on the final netlist and the wires extracted from the final layout (the ECO stage's), with the
# operand isolation seen in the same runs
.PHONY: power-ratios power-ratios-faults isolation-faults

power-ratios: $(FINAL).v $(FINAL).def $(BUILD)/$(ROUTED_STAGE).spef
	tests/power/power_ratios.sh $(FINAL) $(BUILD)/$(ROUTED_STAGE).spef $(BUILD)/power $(BUILD)/reports/power_ratios.txt

# the full-load run given as the idle run must give an idle ratio of 100% and fail
power-ratios-faults: $(FINAL).v $(FINAL).def
	! POWER_IDLE_RUN=workload tests/power/power_ratios.sh $(FINAL) $(BUILD)/$(ROUTED_STAGE).spef \
		$(BUILD)/faults/power $(BUILD)/faults/power_ratios.txt
	grep -Eq '^ratio idle/full +100\.0 % .* misses$$' $(BUILD)/faults/power_ratios.txt
	grep -q '^ISOLATION FAIL' $(BUILD)/faults/power_ratios.txt
	@echo "power-ratios: the full-load run given as the idle run fails, as it should"

# The isolation check on the runs of power-ratios with port 0, whose evaluator is in use, called
# unused: it must fail there.
isolation-faults: $(BUILD)/power/workload.pins.saif
	@mkdir -p $(BUILD)/faults
	@rm -f $(BUILD)/faults/isolation.txt
	! python3 tests/power/isolation.py $(BUILD)/faults/isolation.txt 0,1,2,3 \
		partial:$(BUILD)/power/partial16.pins.saif full:$(BUILD)/power/workload.pins.saif idle:$(BUILD)/power/idle.pins.saif
	grep -q '^ISOLATION FAIL: port 0 registers of lane 0 toggle' $(BUILD)/faults/isolation.txt
	@echo "isolation: port 0 given as unused fails, as it should"

# Global-route overflow of the routed layout's placement, routed afresh with the global route
# stage's settings; the router's own message gives the figure.
.PHONY: route-overflow

route-overflow: $(BUILD)/$(ROUTED_STAGE).odb flow/route_overflow.tcl
	@mkdir -p $(LOGS) $(BUILD)/reports
	$(LAYOUT) flow/route_overflow.tcl > $(LOGS)/route_overflow.log 2>&1 || { tail -20 $(LOGS)/route_overflow.log; exit 1; }
	grep -E 'gcell edges exceed|Overflow:' $(LOGS)/route_overflow.log | tail -n 2 | tee $(BUILD)/reports/route_overflow.txt
	grep -q 'exceed' $(BUILD)/reports/route_overflow.txt
