# Netlists of the placed design: whole, and without the scan outputs for the equivalence check
source [file join [file dirname [info script]] session.tcl]
load_checkpoint 3_3_placed no

set block [ord::get_db_block]
set physical_only {TAPCELL_* FILLER* DECAP*}
write_verilog -remove_cells $physical_only $build_dir/3_3_placed.v

# The scan outputs end the chains, which the RTL ties low. They leave the port list and
# their drivers stay as loose wires.
foreach term [$block getBTerms] {
    if {[string match {scan_out*} [$term getName]]} {
        $term disconnect
        odb::dbBTerm_destroy $term
    }
}
write_verilog -remove_cells $physical_only $build_dir/3_3_placed_functional.v
