# Releases after 1.0, each a functional ECO on the routed layout of the release before it,
# included by the Makefile. A release's RTL, bench, model and vectors are patched in a copy, the
# copy is synthesized, and the ECO stage copies the changed cones into the start's routed database.
# The targets eco-* act on release 1.1 and eco2-* on release 1.2 (make ECO=2 eco-*).

RELEASE_BUILD := build/$(DESIGN)
ECO ?= 1

ifeq ($(ECO),1)
# Release 1.1: egress guard, NONFINITE and REVISION, on release 1.0's layout
ECO_BUILD := build/$(DESIGN)_eco1
ECO_STAGE := 6_1_functional_eco
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_START_BUILD := $(RELEASE_BUILD)
ECO_START_SPEF := 5_3_eco.spef
ECO_START_TARGET := gds
else ifeq ($(ECO),2)
# Release 1.2: the core reset on core_clk edges, on release 1.1's layout
ECO_BUILD := build/$(DESIGN)_eco2
ECO_STAGE := 6_2_functional_eco
ECO_PATCHES := eco/rtl.patch eco/bench.patch eco/rtl2.patch eco/bench2.patch
ECO_START_BUILD := build/$(DESIGN)_eco1
ECO_START_SPEF := 6_1_functional_eco.spef
ECO_START_TARGET := eco-start
else
$(error ECO is 1 or 2)
endif
ECO_SOURCES := $(ECO_BUILD)/sources
ECO_CONFIG := signoff/$(DESIGN)_eco$(ECO).toml
# The ECO stage runs on 8 threads wherever make runs it, so that its layout repeats exactly.
ECO_THREADS := 8
ECO_RTL_FILES := $(addprefix $(ECO_SOURCES)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_COPIED := $(shell find rtl tb model tests/cases tests/model -type f -not -path '*/__pycache__/*' | sort)

# every make of the ECO's build runs with these
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) ROUTED_STAGE=$(ECO_STAGE) \
	RTL_FILES="$(ECO_RTL_FILES)" DESIGN_JSON=$(ECO_SOURCES)/design.json BENCH_SOURCES=$(ECO_SOURCES) \
	SIGNOFF_CONFIG=$(ECO_CONFIG) TARGETS_FLOORPLAN_DEF=$(RELEASE_BUILD)/2_1_floorplan.def

.PHONY: eco-sources eco-synth eco-layout eco-gds eco-signoff eco-start

# the targets of release 1.2
eco2-%:
	$(MAKE) --no-print-directory ECO=2 eco-$*

# release 1.2 starts from release 1.1's routed layout
eco-start:
	$(MAKE) --no-print-directory ECO=1 eco-gds

# The patched copy: sources, bench, model and vectors of release 1.0 with the patches applied,
# a design description whose paths lead into the copy, and a bench that reads the copy's vectors
$(ECO_BUILD)/stamps/sources: $(ECO_PATCHES) $(ECO_COPIED) design.json eco/eco.mk FORCE
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(filter-out FORCE,$^) > $$new && \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO_SOURCES)/design.json $(ECO_RTL_FILES) &: $(ECO_BUILD)/stamps/sources
	rm -rf $(ECO_SOURCES).new
	mkdir -p $(ECO_SOURCES).new
	cp --parents $(ECO_COPIED) $(ECO_SOURCES).new/
	for patch in $(ECO_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(ECO_SOURCES).new < $$patch || exit 1; done
	python3 eco/design_json.py design.json $(ECO_SOURCES) > $(ECO_SOURCES).new/design.json
	sed -i 's#"tests/cases/vectors"#"$(ECO_SOURCES)/tests/cases/vectors"#' $(ECO_SOURCES).new/tb/wdf_engine_tb.sv
	grep -q '"$(ECO_SOURCES)/tests/cases/vectors"' $(ECO_SOURCES).new/tb/wdf_engine_tb.sv
	rm -rf $(ECO_SOURCES)
	mv $(ECO_SOURCES).new $(ECO_SOURCES)

eco-sources: $(ECO_SOURCES)/design.json

eco-synth: eco-sources
	$(ECO_MAKE) synth

# The start's routed layout first, then the ECO's build from it
eco-layout: $(ECO_START_TARGET) eco-sources
	$(ECO_MAKE) $(ECO_BUILD)/$(ECO_STAGE).odb

eco-gds: $(ECO_START_TARGET) eco-sources
	$(ECO_MAKE) gds $(ECO_BUILD)/$(ECO_STAGE).v $(ECO_BUILD)/$(ECO_STAGE)_functional.v

# The ECO stage, in the ECO's build only. Its start is the routed database of the release before.
ifeq ($(ROUTED_STAGE),$(ECO_STAGE))
ECO_START := $(ECO_START_BUILD)/final/$(DESIGN).odb $(ECO_START_BUILD)/final/$(DESIGN).v \
	$(ECO_START_BUILD)/$(ECO_START_SPEF) $(ECO_START_BUILD)/scan_chains.tsv

$(STAMPS)/$(ECO_STAGE): $(ECO_START) $(SYNTH_NETLIST) $(CONSTRAINTS) $(FLOW_COMMON) flow/eco_cones.py flow/functional_eco.tcl FORCE
	$(stamp)

$(BUILD)/$(ECO_STAGE).odb $(BUILD)/$(ECO_STAGE).spef $(BUILD)/scan_chains.tsv $(BUILD)/frozen_except.toml &: $(STAMPS)/$(ECO_STAGE)
	@mkdir -p $(LOGS) $(BUILD)/reports
	echo 'source flow/config.tcl; puts [join [dict get $$liberty slow] \n]' | tclsh > $(BUILD)/liberty_slow.txt
	python3 flow/eco_cones.py $(ECO_START_BUILD)/final/$(DESIGN).v $(SYNTH_NETLIST) $(BUILD)/liberty_slow.txt \
		$(BUILD)/eco_cones.tcl $(BUILD)/reports/eco_cones.txt
	ECO_PREFIX=eco$(ECO)_ ECO_START_DIR=$(ECO_START_BUILD) ECO_START_SPEF=$(ECO_START_SPEF) ECO_CONES=$(BUILD)/eco_cones.tcl \
		THREADS=$(ECO_THREADS) $(LAYOUT) flow/functional_eco.tcl > $(LOGS)/functional_eco.log 2>&1 || { tail -20 $(LOGS)/functional_eco.log; exit 1; }
endif

# The ECO's checks, as for the release: the sources, bench, coverage and mutants on the patched
# copy, the routed checks on the ECO's layout, and the equivalence of its netlist with the
# patched RTL
.PHONY: eco-model-tests eco-signoff-sources eco-mutants eco-routed eco-equivalence eco-equivalence-faults eco-views eco-check-views

eco-model-tests: eco-sources
	python3 -m pytest -q $(ECO_SOURCES)/tests/model

eco-signoff-sources: eco-sources
	$(ECO_MAKE) signoff-sources

eco-mutants: eco-sources
	$(ECO_MAKE) mutants

# The routed checks, and the ECO stage's list of removed and added cells against the committed
# one that the sign-off configuration includes
eco-routed: eco-gds
	$(ECO_MAKE) routed
	cmp signoff/$(DESIGN)_eco$(ECO).frozen.toml $(ECO_BUILD)/frozen_except.toml

eco-equivalence: eco-gds
	$(ECO_MAKE) equivalence

eco-views: eco-gds
	$(ECO_MAKE) views

eco-check-views: eco-gds
	$(ECO_MAKE) check-views

eco-signoff: eco-gds
	$(ECO_MAKE) signoff-steps

# A copy of the ECO's netlist with the cones of access read data bits 0 and 2 swapped between
# their registers, which the equivalence check must find unequal at apb_prdata[0], whose
# register takes bit 0
eco-equivalence-faults: eco-gds
	$(ECO_MAKE) equivalence-swap-faults \
		SWAP_REGISTERS='u_memory_access.access_read_data[0]$$$$_DFF_P_ u_memory_access.access_read_data[2]$$$$_DFF_P_' \
		SWAP_OUTPUT='apb_prdata[0]'

# any target of the ECO's build, as make eco-make-TARGET
eco-make-%: eco-sources
	$(ECO_MAKE) $*

# The final DEF against the checksum of the release's run record
eco-def: eco-gds
	tests/release/def_checksum.sh $(ECO_BUILD)/final/$(DESIGN).def runs/release_1_$(ECO)_def.txt

# The ECO's abstract against release 1.0's: the same outline and pins, and the same check
# shown failing on a copy with the apb_clk pin a site to the east
.PHONY: eco-lef-pins eco-lef-pins-faults eco-def

eco-lef-pins:
	python3 tests/views/lef_pins.py $(RELEASE_BUILD)/views/$(DESIGN).lef $(ECO_BUILD)/views/$(DESIGN).lef

eco-lef-pins-faults:
	@mkdir -p $(ECO_BUILD)/faults
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); pin = re.search(r"PIN apb_clk\n.*?RECT\s+(\S+)", text, re.S); \
		start, end = pin.span(1); moved = f"{float(pin.group(1)) + 0.054:.3f}"; \
		open(sys.argv[2], "w").write(text[:start] + moved + text[end:])' \
		$(ECO_BUILD)/views/$(DESIGN).lef $(ECO_BUILD)/faults/pin_moved.lef
	! python3 tests/views/lef_pins.py $(RELEASE_BUILD)/views/$(DESIGN).lef $(ECO_BUILD)/faults/pin_moved.lef
	@echo "lef-pins: the abstract with apb_clk moved fails, as it should"
