# Loading and saving of the layout stages
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
source $flow_dir/config.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

proc read_libraries {} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach file [dict get $::liberty $corner] {
            read_liberty -corner $corner $file
        }
    }
}

proc read_constraints {} {
    read_sdc $::project_dir/constraints/func.sdc
    source $::platform_dir/setRC.tcl
    set_dont_use $::layout_dont_use
}

# Checkpoints from 4_ on hold the clock tree, and the SDC then propagates the clocks and counts
# port budgets from the mean clock arrival at the registers.
proc load_checkpoint {name {constraints yes}} {
    set_thread_count $::thread_count
    read_libraries
    read_db $::build_dir/$name.odb
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set ::clock_tree_built [expr {[string index $name 0] >= 4}]
    if {$constraints} {
        read_constraints
    }
}

proc save_checkpoint {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}
