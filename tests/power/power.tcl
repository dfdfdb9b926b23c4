# Power of the routed layout at the typical corner, for each run's pin activity

set project_dir [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $project_dir/flow/config.tcl
set_thread_count $thread_count

# typical Liberty, the corner that sign-off takes for power
set typical_liberty [string map {_SS_ _TT_} [dict get $liberty slow]]
foreach file $typical_liberty {
    if {![file exists $file]} {
        puts "power: $file is missing"
        exit 1
    }
    read_liberty $file
}

# layout and its extracted wires
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
read_spef $::env(PARASITICS)

# Every driver with a load must have its extracted wire. Outputs that drive nothing (adder
# carries left open by synthesis) have no wire to extract.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    puts "power: no annotation report of $::env(PARASITICS)"
    exit 1
}
set loaded {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects $pin]
    if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
        lappend loaded $name
    }
}
puts "power: $count drivers without extracted wires, [llength $loaded] of them with a load"
if {[llength $loaded]} {
    puts "power: wires missing from $::env(PARASITICS), for example [lindex $loaded 0]"
    exit 1
}

# Every pin must carry the run's own activity: a pin left out would get one that the timer
# derives from its inputs. A file read later sets every pin again.
set pin_count [llength [get_pins -hierarchical *]]
set port_count [llength [get_ports *]]
foreach {run activity} $::env(ACTIVITIES) {
    puts "power: $run from $activity"
    read_saif -scope $design_top $activity
    sta::with_output_to_variable annotation { report_activity_annotation -report_unannotated }
    puts $annotation
    if {![regexp {saif\s+(\d+)} $annotation -> annotated]} {
        puts "power: no pin of $run was annotated"
        exit 1
    }
    set share [expr {double($annotated) / ($pin_count + $port_count)}]
    puts [format "power: %s annotates %d of %d pins and ports (%.3f%%)" $run $annotated \
        [expr {$pin_count + $port_count}] [expr {100.0 * $share}]]
    if {$share < 0.999} {
        puts "power: too few pins annotated for $run"
        exit 1
    }

    report_power -digits 4
    report_power -format json -digits 6 > $::env(POWER_DIR)/$run.power.json
}
