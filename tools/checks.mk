# Equivalence, four-state and scan shift checks, included by the Makefile

EQUIVALENCE_BUDGET_S ?= 1500
export EQUIVALENCE_BUDGET_S

# the design description that the checks read their sources from, and the folder of the bench
DESIGN_JSON ?= design.json
BENCH_SOURCES ?= .
export DESIGN_JSON BENCH_SOURCES

.PHONY: equivalence equivalence-faults equivalence-swap-faults fourstate fourstate-faults scan-shift scan-shift-faults

# The netlist must come from the sources as they are now, since the reference is read afresh.
define sources_unchanged
	@sha256sum --check --quiet $(STAMPS)/synth || { echo "equivalence: the sources changed after synthesis; run make place again" >&2; exit 1; }
endef

# eqcheck: the last netlist of the flow against the RTL, scan_en held at 0 and scan_out left out
EQUIVALENCE_NETLIST ?= $(BUILD)/$(ROUTED_STAGE)_functional.v
EQUIVALENCE_WORK ?= $(BUILD)/equivalence

equivalence: $(EQUIVALENCE_NETLIST)
	$(sources_unchanged)
	tools/equivalence.sh $< $(BUILD)/synth/stages $(EQUIVALENCE_WORK) scan

# a copy with in_ready inverted at its port, which eqcheck must find unequal there
equivalence-faults: $(BUILD)/3_3_placed.odb
	$(sources_unchanged)
	@mkdir -p $(BUILD)/faults
	FAULT_NETLIST=$(BUILD)/faults/in_ready_inverted.v $(LAYOUT) tests/equivalence/invert_output.tcl > $(LOGS)/invert_output.log 2>&1 || { tail -20 $(LOGS)/invert_output.log; exit 1; }
	! tools/equivalence.sh $(BUILD)/faults/in_ready_inverted.v $(BUILD)/synth/stages $(BUILD)/equivalence_fault scan
	grep -qx 1 $(BUILD)/equivalence_fault/eqcheck_status
	grep -q 'difference for PO: in_ready' $(BUILD)/equivalence_fault/eqcheck.out
	@echo "equivalence: the copy with in_ready inverted fails there, as it should"

# a copy with the data inputs of two registers (SWAP_REGISTERS) trading nets, as if an ECO had
# copied each cone onto the other, which eqcheck must find unequal at the output that they reach
# (SWAP_OUTPUT)
SWAP_REGISTERS ?=
SWAP_OUTPUT ?=

equivalence-swap-faults: $(EQUIVALENCE_NETLIST)
	$(sources_unchanged)
	@mkdir -p $(BUILD)/faults
	python3 tests/eco/swap_cones.py $< $(BUILD)/faults/cones_swapped.v $(foreach register,$(SWAP_REGISTERS),'$(register)')
	! tools/equivalence.sh $(BUILD)/faults/cones_swapped.v $(BUILD)/synth/stages $(BUILD)/equivalence_swap_fault scan
	grep -qx 1 $(BUILD)/equivalence_swap_fault/eqcheck_status
	grep -qF 'Found difference for PO: $(SWAP_OUTPUT) ' $(BUILD)/equivalence_swap_fault/eqcheck.out
	@echo "equivalence: the copy with two registers' cones swapped fails there, as it should"

# poppy: four-state run of the RTL through both resets
fourstate:
	tools/fourstate.sh $(BUILD)/fourstate

fourstate-faults:
	tools/fourstate.sh $(BUILD)/fourstate_fault tests/fourstate/pslverr_without_reset.patch apb_pslverr

# poppy: every chain of the routed netlist shifted through
scan-shift: $(BUILD)/$(ROUTED_STAGE).v
	tools/scan_shift.sh $< $(BUILD)/scan_chains.tsv $(BUILD)/scan_shift

# a copy with two links of chain 3 swapped
scan-shift-faults: $(BUILD)/3_3_placed.odb
	@mkdir -p $(BUILD)/faults
	FAULT_NETLIST=$(BUILD)/faults/chain_swapped.v $(LAYOUT) tests/scan/swap_links.tcl > $(LOGS)/swap_links.log 2>&1 || { tail -20 $(LOGS)/swap_links.log; exit 1; }
	tools/scan_shift.sh $(BUILD)/faults/chain_swapped.v $(BUILD)/scan_chains.tsv $(BUILD)/scan_shift_fault broken
