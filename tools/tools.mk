# Commands of synthesis and layout, included by the Makefile

# synthesis: SCRIPT OUT_DIR SDC RTL_FILES...
SYNTHESIS = gatesyn --run-record $(BUILD)/synth/run_record.json tools/synth.tcl

# layout stages: one Tcl script each, OpenROAD commands
LAYOUT = laypnr -exit
export LAYOUT_OPTIONS := tools/layout_options.tcl
