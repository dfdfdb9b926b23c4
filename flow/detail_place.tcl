# Electrical repair and legal placement of the stitched design
source [file join [file dirname [info script]] session.tcl]
load_checkpoint 3_2_stitched

# a buffer at every port that switches
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# Ports under case analysis are left out by buffer_ports, so theirs go in by hand.
foreach port {scan_en scan_mode} {
    insert_buffer -net [[[ord::get_db_block] findBTerm $port] getNet] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

estimate_parasitics -placement

# scan_en is held by case analysis in function mode, yet it reaches every scan flop and clock
# gate and must get its buffer tree all the same.
repair_design -case_ports

# setup repair on the placed wires, before the tree; the clock-tree stage repairs again
repair_timing -setup -setup_margin 10

# the room of the global placement
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

save_checkpoint 3_3_placed
