# ECO on the routed layout: repair on extracted wires, then new routes for the nets it touched
source [file join [file dirname [info script]] session.tcl]
load_checkpoint 5_2_route
read_spef $build_dir/5_2_route.spef

set block [ord::get_db_block]
report_stage $report_dir/eco_before.txt

# Each net with the cells, pins, masters and places that it joins, to find what the repair changed
proc net_pins {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend pins [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}
set pins_before [net_pins]
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# repair
remove_fillers
global_route -start_incremental
repair_electrical -slew_margin 3
repair_timing -setup -setup_margin 0
# Sign-off's extraction reads hold about 2 ps lower than this one, and timing of the chip with
# the block flat reads its inner hold paths 4 to 6 ps worse than the block alone. A margin of
# 10 ps here leaves about 8 ps at sign-off for that.
repair_timing -hold -hold_margin 10 {*}[options_of hold_repair]

# Only new and resized cells move: the others are locked while the placement is made legal.
set unlocked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unlocked $inst
    }
}
detailed_placement
foreach inst $unlocked {
    $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed or moved are taken out and routed again.
set touched 0
set pins_after [net_pins]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [dict get $pins_after $name]} continue
    incr touched
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# A repair that touched nothing leaves the routes and the router's report as they were, unless
# the router left violations there.
set drc_report $report_dir/route_drc.rpt
if {$touched > 0 || [router_violations $drc_report] > 0} {
    set drc_report $report_dir/eco_drc.rpt
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -verbose 1
}
set summary [open $report_dir/eco.txt w]
puts $summary "nets touched by the repair $touched"
puts $summary "router violations [router_violations $drc_report]"
close $summary
filler_placement $filler_masters
global_connect
check_placement -verbose

save_checkpoint 5_3_eco

# timing on extracted wires
extract_wires 5_3_eco
report_clock_tree $report_dir/eco_tree.txt
report_stage $report_dir/eco_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} >> $report_dir/eco_timing.txt
report_checks -path_delay min -scenes fast -group_path_count 5 >> $report_dir/eco_timing.txt
