# Placement reports: timing at the slow corner in one mode, area, flavours, scan and clock gates
source [file join [file dirname [info script]] session.tcl]
set mode $::env(MODE)
set_thread_count $thread_count
read_libraries
read_db $build_dir/3_3_placed.odb
read_sdc $project_dir/constraints/$mode.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set report $report_dir/place_$mode.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} > $report
report_checks -path_delay min -scenes fast -group_path_count 5 >> $report
report_checks -unconstrained -path_delay max -scenes slow -group_path_count 1 -format end >> $report
report_tns >> $report
report_wns >> $report
report_worst_slack -min >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# instance counts
set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macro
    } elseif {[string match TAPCELL* $name]} {
        dict incr counts tap
    } else {
        dict incr counts cell
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
            dict incr counts $vt
        }
        if {[string match SDFH* $name]} {
            dict incr counts scan_flop
        } elseif {[string match DFF* $name]} {
            dict incr counts plain_flop
        } elseif {[string match ICG* $name]} {
            dict incr counts clock_gate
        } elseif {[string match DLL* $name]} {
            dict incr counts lockup_latch
        }
    }
}
set summary [open $report a]
foreach key {cell macro tap scan_flop plain_flop clock_gate lockup_latch} {
    puts $summary [format "%-14s %8d" $key [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]]
}
foreach {tag flavour} $vt_names {
    set count [expr {[dict exists $counts $tag] ? [dict get $counts $tag] : 0}]
    puts $summary [format "%-14s %8d %5.1f%%" $flavour $count [expr {100.0 * $count / [dict get $counts cell]}]]
}
close $summary
