# Detailed routing and filler cells
source [file join [file dirname [info script]] session.tcl]
load_checkpoint 5_1_global_route

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1

# Filler cells carry only the rails, so they go in after routing without touching a wire.
filler_placement $filler_masters
global_connect
check_placement -verbose

# router violations, wire length and vias
set summary [open $report_dir/route.txt w]
puts $summary "router violations [router_violations $report_dir/route_drc.rpt]"
close $summary
report_wire_length -summary >> $report_dir/route.txt

save_checkpoint 5_2_route

# timing on extracted wires
extract_wires 5_2_route
report_clock_tree $report_dir/route_tree.txt
report_stage $report_dir/route_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} >> $report_dir/route_timing.txt
report_checks -path_delay min -scenes fast -group_path_count 5 >> $report_dir/route_timing.txt
