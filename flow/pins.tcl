# Pins by interface edge: ingress west, egress east, APB and scan north, core clock south
source [file join [file dirname [info script]] session.tcl]
load_checkpoint 2_2_macros
source $build_dir/floorplan_plan.tcl

proc ports {patterns} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$term getName]]} {
                lappend names [$term getName]
                break
            }
        }
    }
    if {![llength $names]} {
        error "no port matches $patterns"
    }
    return $names
}

proc macro_boxes {master pattern} {
    set dbu [[ord::get_db_block] getDefUnits]
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match -nocase $pattern [$inst getName]]} {
            set box [$inst getBBox]
            lappend boxes [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($edge) / $dbu} }]
        }
    }
    return $boxes
}

# Side pins stand in the corridor between the queues and the tables, clear of both by 1 um.
lassign [lindex [macro_boxes fakeregfile_128x64 *ingress*] 0] - - - queue_top
set side_low [expr {$queue_top + 1.0}]
set side_high [expr {$plan(table_bottom) - 1.0}]

# North pins stand between the west tables and the warm-start channel.
set west_tables [lmap box [macro_boxes fakeram_256x128 *] {
    lassign $box left bottom right top
    expr {$right < $plan(centre) ? $right : 0}
}]
set north_low [expr {[tcl::mathfunc::max {*}$west_tables] + 1.0}]
set north_high [expr {$plan(warm_left) - $plan(warm_channel) - 1.0}]

set ingress [ports {in_valid in_ready in_data* in_frame}]
set egress [ports {out_valid out_ready out_data* out_frame}]
set north [ports {apb_* scan_*}]

set_io_pin_constraint -pin_names $ingress -region left:$side_low-$side_high
set_io_pin_constraint -pin_names $egress -region right:$side_low-$side_high
set_io_pin_constraint -pin_names $north -region top:$north_low-$north_high

# core clock and reset in the gap at the middle of the bank row
set clock_x [snap $plan(centre) 0.048]
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $clock_x 0] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer $pin_layer_vertical -location [list [expr {$clock_x + 1.152}] 0] -force_to_die_boundary

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

save_checkpoint 2_3_pins
