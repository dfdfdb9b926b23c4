# Synthesis and layout of wdf_engine, stage by stage. A stage runs again only when the content
# of one of its inputs has changed, so an edit restarts the flow from the stage that reads it.

DESIGN := wdf_engine
BUILD ?= build/$(DESIGN)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
THREADS ?= 8
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

# the routed checkpoint that the final views come from
ROUTED_STAGE ?= 5_3_eco
export ROUTED_STAGE
FLOW_COMMON := flow/config.tcl flow/session.tcl $(LAYOUT_OPTIONS)
export BUILD_DIR := $(BUILD)
export THREADS

.PHONY: synth floorplan place cts route eco final gds views doc-image check-floorplan check-floorplan-faults FORCE

# The stamp of a stage holds the sums of its inputs and is rewritten only when they change. Each
# make writes its own temporary file, since the checks run several makes side by side.
define stamp
	@mkdir -p $(STAMPS)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(filter-out FORCE,$^) > $$new && \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# run a layout stage with its log
define layout_stage
	@mkdir -p $(LOGS)
	$(LAYOUT) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
endef

# synthesis
SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v

$(STAMPS)/synth: $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl flow/config.tcl FORCE
	$(stamp)

$(SYNTH_NETLIST): $(STAMPS)/synth
	@mkdir -p $(BUILD)/synth $(LOGS)
	$(SYNTHESIS) $(BUILD)/synth constraints/func.sdc $(RTL_FILES) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }

synth: $(SYNTH_NETLIST)

# floorplan: outline, macros, pins, taps and grid, scan flops
$(STAMPS)/2_1_floorplan: $(SYNTH_NETLIST) $(CONSTRAINTS) $(FLOW_COMMON) flow/floorplan.tcl FORCE
	$(stamp)

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan
	$(call layout_stage,floorplan)

$(STAMPS)/2_2_macros: $(BUILD)/2_1_floorplan.odb $(FLOW_COMMON) flow/macros.tcl FORCE
	$(stamp)

$(BUILD)/2_2_macros.odb: $(STAMPS)/2_2_macros
	$(call layout_stage,macros)

$(STAMPS)/2_3_pins: $(BUILD)/2_2_macros.odb $(FLOW_COMMON) flow/pins.tcl FORCE
	$(stamp)

$(BUILD)/2_3_pins.odb: $(STAMPS)/2_3_pins
	$(call layout_stage,pins)

$(STAMPS)/2_4_grid: $(BUILD)/2_3_pins.odb $(FLOW_COMMON) flow/grid.tcl FORCE
	$(stamp)

$(BUILD)/2_4_grid.odb: $(STAMPS)/2_4_grid
	$(call layout_stage,grid)

$(STAMPS)/2_5_scan: $(BUILD)/2_4_grid.odb $(FLOW_COMMON) flow/scan_swap.tcl FORCE
	$(stamp)

$(BUILD)/2_5_scan.odb: $(STAMPS)/2_5_scan
	$(call layout_stage,scan_swap)

floorplan: $(BUILD)/2_5_scan.odb

# placement: global, scan chains, repair and legal placement
$(STAMPS)/3_1_global: $(BUILD)/2_5_scan.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/global_place.tcl FORCE
	$(stamp)

$(BUILD)/3_1_global.odb: $(STAMPS)/3_1_global
	$(call layout_stage,global_place)

$(STAMPS)/3_2_stitched: $(BUILD)/3_1_global.odb $(FLOW_COMMON) flow/scan_stitch.tcl FORCE
	$(stamp)

$(BUILD)/3_2_stitched.odb: $(STAMPS)/3_2_stitched
	$(call layout_stage,scan_stitch)

$(STAMPS)/3_3_placed: $(BUILD)/3_2_stitched.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/detail_place.tcl FORCE
	$(stamp)

$(BUILD)/3_3_placed.odb: $(STAMPS)/3_3_placed
	$(call layout_stage,detail_place)

# timing at the slow corner in both modes, with scan flops and clock gates in
$(STAMPS)/place_reports: $(BUILD)/3_3_placed.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/report_place.tcl FORCE
	$(stamp)

$(BUILD)/reports/place_func.txt $(BUILD)/reports/place_shift.txt &: $(STAMPS)/place_reports
	MODE=func $(LAYOUT) flow/report_place.tcl > $(LOGS)/report_func.log 2>&1 || { tail -20 $(LOGS)/report_func.log; exit 1; }
	MODE=shift $(LAYOUT) flow/report_place.tcl > $(LOGS)/report_shift.log 2>&1 || { tail -20 $(LOGS)/report_shift.log; exit 1; }

# picture of the placed layout
$(BUILD)/reports/placed.png: $(BUILD)/3_3_placed.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/3_3_placed.def IMAGE=$@ openroad -no_init -exit flow/image.tcl > $(LOGS)/image.log 2>&1 || { tail -20 $(LOGS)/image.log; exit 1; }

place: $(BUILD)/3_3_placed.odb $(BUILD)/reports/place_func.txt $(BUILD)/reports/place_shift.txt $(BUILD)/reports/placed.png check-floorplan

# clock trees, with timing repair behind them
$(STAMPS)/4_1_cts: $(BUILD)/3_3_placed.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/cts.tcl FORCE
	$(stamp)

$(BUILD)/4_1_cts.odb: $(STAMPS)/4_1_cts
	$(call layout_stage,cts)

cts: $(BUILD)/4_1_cts.odb

# routing: global routes with repair, then detailed routes and fillers
$(STAMPS)/5_1_global_route: $(BUILD)/4_1_cts.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/global_route.tcl FORCE
	$(stamp)

$(BUILD)/5_1_global_route.odb: $(STAMPS)/5_1_global_route
	$(call layout_stage,global_route)

$(STAMPS)/5_2_route: $(BUILD)/5_1_global_route.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/route.tcl FORCE
	$(stamp)

$(BUILD)/5_2_route.odb: $(STAMPS)/5_2_route
	$(call layout_stage,route)

route: $(BUILD)/5_2_route.odb

# repair on extracted wires and new routes for what it touched
$(STAMPS)/5_3_eco: $(BUILD)/5_2_route.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/eco.tcl FORCE
	$(stamp)

$(BUILD)/5_3_eco.odb: $(STAMPS)/5_3_eco
	$(call layout_stage,eco)

eco: $(BUILD)/5_3_eco.odb

# final views and a picture of the routed layout
FINAL := $(BUILD)/final/$(DESIGN)

$(STAMPS)/final: $(BUILD)/$(ROUTED_STAGE).odb $(FLOW_COMMON) flow/final.tcl FORCE
	$(stamp)

$(FINAL).def $(FINAL).v $(BUILD)/final/layout_files.txt &: $(STAMPS)/final
	$(call layout_stage,final)

$(BUILD)/reports/routed.png: $(FINAL).def flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -no_init -exit flow/image.tcl > $(LOGS)/image_routed.log 2>&1 || { tail -20 $(LOGS)/image_routed.log; exit 1; }

final: $(FINAL).def $(FINAL).v $(BUILD)/reports/routed.png

# floorplan picture in the README, drawn from the final DEF
DOC_IMAGE := doc/images/floorplan

doc-image: $(FINAL).def $(BUILD)/final/layout_files.txt flow/floorplan_picture.py
	@mkdir -p $(BUILD)/reports
	python3 flow/floorplan_picture.py $(FINAL).def $(BUILD)/final/layout_files.txt $(DOC_IMAGE).svg --mvg $(BUILD)/reports/floorplan.mvg
	convert mvg:$(BUILD)/reports/floorplan.mvg -depth 8 -strip $(DOC_IMAGE).png

# GDS with the platform's layer map and the cells' layouts
$(FINAL).gds: $(FINAL).def $(BUILD)/final/layout_files.txt flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd files=$(BUILD)/final/layout_files.txt > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }

gds: $(FINAL).gds

# hand-off views: timing models and parasitics by corner, abstract, constraints, GDS and netlist
VIEWS := $(BUILD)/views
VIEW_CONSTRAINTS := $(BUILD)/view_constraints

# The timing models are written from the constraints without set_driving_cell, because the
# driver of the clock port would be counted into every arc of a model.
$(VIEW_CONSTRAINTS)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(STAMPS)/views: $(FINAL).def $(CONSTRAINTS) $(FLOW_COMMON) flow/views.tcl FORCE
	$(stamp)

# one layout session for each corner
define view_session
	@mkdir -p $(LOGS)
	CORNER=$(1) $(LAYOUT) flow/views.tcl > $(LOGS)/views_$(1).log 2>&1 || { tail -20 $(LOGS)/views_$(1).log; exit 1; }
endef
VIEW_INPUTS := $(STAMPS)/views $(CONSTRAINTS:constraints/%=$(VIEW_CONSTRAINTS)/%)

$(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_slow.spef &: $(VIEW_INPUTS)
	$(call view_session,slow)

$(VIEWS)/$(DESIGN)_fast.lib $(VIEWS)/$(DESIGN)_fast.spef &: $(VIEW_INPUTS)
	$(call view_session,fast)

# abstract, constraints and the clock arrivals that the port budgets count from, in one session
$(STAMPS)/views_abstract: $(FINAL).def $(CONSTRAINTS) $(FLOW_COMMON) flow/views_abstract.tcl FORCE
	$(stamp)

VIEW_ARRIVALS := $(BUILD)/reports/views_clock_arrivals.tsv

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).sdc $(VIEW_ARRIVALS) $(BUILD)/reports/views_reference.tsv &: $(STAMPS)/views_abstract $(VIEWS)/$(DESIGN)_slow.spef
	@mkdir -p $(LOGS)
	$(LAYOUT) flow/views_abstract.tcl > $(LOGS)/views_abstract.log 2>&1 || { tail -20 $(LOGS)/views_abstract.log; exit 1; }

$(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).v: $(VIEWS)/%: $(BUILD)/final/%
	@mkdir -p $(@D)
	ln -sf ../final/$* $@

views: $(foreach corner,slow fast,$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
	$(addprefix $(VIEWS)/$(DESIGN).,sdc gds lef v)

# floorplan and scan targets on the placed layout, and the same check shown failing on broken copies
check-floorplan: $(BUILD)/3_3_placed.odb
	PLACED_DEF=$(BUILD)/3_3_placed.def FLOORPLAN_DEF=$(BUILD)/2_1_floorplan.def PLAN=$(BUILD)/floorplan_plan.tcl \
		openroad -no_init -exit flow/check_floorplan.tcl 2>&1 | grep -v '^\[INFO' | tee $(BUILD)/reports/check_floorplan.txt; \
		exit $${PIPESTATUS[0]}

check-floorplan-faults: $(BUILD)/3_3_placed.odb
	flow/floorplan_faults.sh $(BUILD)/3_3_placed.def $(BUILD)/2_1_floorplan.def $(BUILD)/floorplan_plan.tcl $(BUILD)/faults

# targets that sign-off does not measure, on the final layout, and the same check shown failing on broken copies
TARGETS_DEF ?= $(FINAL).def
TARGETS_FLOORPLAN_DEF ?= $(BUILD)/2_1_floorplan.def
TARGETS_REPORT := $(BUILD)/reports/targets.txt

.PHONY: targets targets-faults

targets: $(TARGETS_DEF)
	@mkdir -p $(BUILD)/reports $(BUILD)/targets $(LOGS)
	@rm -f $(TARGETS_REPORT)
	@FINAL_DEF=$(TARGETS_DEF) FLOORPLAN_DEF=$(TARGETS_FLOORPLAN_DEF) SPEF=$(BUILD)/targets/final.spef REPORT=$(TARGETS_REPORT) \
		openroad -no_init -exit flow/check_targets.tcl > $(LOGS)/targets.log 2>&1; \
		status=$$?; \
		if ! grep -q '^targets: ' $(TARGETS_REPORT) 2>/dev/null; then \
			tail -20 $(LOGS)/targets.log; \
			echo "targets: the check did not finish, see $(LOGS)/targets.log" >> $(TARGETS_REPORT); \
			status=1; \
		fi; \
		cat $(TARGETS_REPORT); \
		exit $$status

targets-faults: $(TARGETS_DEF)
	flow/targets_faults.sh $(TARGETS_DEF) $(TARGETS_FLOORPLAN_DEF) $(BUILD)/targets/faults

FORCE:
