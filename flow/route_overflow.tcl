# Global-route overflow of a routed layout's placement: a fresh global route with the adjustments
# of flow/global_route.tcl, on a copy in memory, so releases can be compared on the same terms
source [file join [file dirname [info script]] session.tcl]
load_checkpoint $::env(ROUTED_STAGE) no

# The router leaves nets with wires alone, so the wires go first. Nothing is saved.
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3-M7 0.25
global_route -allow_congestion -congestion_report_file $report_dir/route_overflow.rpt -verbose
