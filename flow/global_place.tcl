# Global placement, timing driven in function mode
source [file join [file dirname [info script]] session.tcl]
load_checkpoint 2_5_scan

# Cells fill the room between the macros at about the core's own utilization, with a margin for
# the buffers and the clock tree still to come.
set placement_density 0.62

# A site of room on each side of every cell. Without it the global routes ended 3,261 tracks over
# the derated capacity of M2, M4 and M6, on short nets among the densest lane cells; with it
# 886 (run record runs/route_congestion.rst). The detailed placement keeps the same room.
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -routability_driven -density $placement_density

# The channel blockages have spread the cells; the legalizer would take them as hard and find the
# channel rows' end caps under them, so they end here.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

save_checkpoint 3_1_global
