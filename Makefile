# wdf_engine
SHELL := /bin/bash

.PHONY: all
all: place

include tools/tools.mk
include flow/flow.mk

# Checks of every landing, in the order that CI runs them. Each step runs and is timed, and
# the target fails at the end if any step failed.
include tools/checks.mk

SIGNOFF_CONFIG := signoff/wdf_engine.toml
SIGNOFF_ONLY ?= lock,design,bench
CHECK_STEPS := model-tests signoff-sources place check-floorplan early equivalence fourstate scan-shift

.PHONY: check check-faults model-tests signoff-sources early

check:
	@mkdir -p $(BUILD)/reports
	@: > $(BUILD)/reports/check.txt
	@failed=""; \
	for step in $(CHECK_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then result=passed; else result=FAILED; failed="$$failed $$step"; fi; \
		printf 'check: %-16s %-7s %5d s\n' $$step $$result $$(( $$(date +%s) - start )) | tee -a $(BUILD)/reports/check.txt; \
	done; \
	cat $(BUILD)/reports/check.txt; \
	if [ -n "$$failed" ]; then echo "check: failed:$$failed"; exit 1; fi

# the checks shown failing on broken copies, outside CI
check-faults: fourstate-faults scan-shift-faults equivalence-faults

model-tests:
	python3 -m pytest -q tests/model

signoff-sources:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_ONLY)

# constraints and taps of the placed design; the best verdict here is SIGNOFF PARTIAL
early: $(BUILD)/3_3_placed.odb
	@mkdir -p $(LOGS)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_3_placed.def 2>&1 | tee $(LOGS)/early.log; \
		status=$${PIPESTATUS[0]}; \
		verdict=$$(grep '^SIGNOFF ' $(LOGS)/early.log | tail -n 1); \
		[[ $$status -eq 0 && $$verdict =~ ^SIGNOFF\ (PARTIAL|OPEN) ]]

# netlists of the placed design, whole and for the equivalence check
$(BUILD)/3_3_placed.v $(BUILD)/3_3_placed_functional.v &: $(BUILD)/3_3_placed.odb flow/write_netlist.tcl
	$(call layout_stage,write_netlist)
