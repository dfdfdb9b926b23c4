# A copy of the placed netlist for the equivalence check with in_ready inverted at its port
source [file join [file dirname [info script]] .. .. flow session.tcl]
load_checkpoint 3_3_placed no

set db [ord::get_db]
set block [ord::get_db_block]

set port [$block findBTerm in_ready]
set net [$port getNet]
$port disconnect
set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] fault_in_ready_inverter]
[$inverter findITerm A] connect $net
set inverted [odb::dbNet_create $block fault_in_ready_inverted]
[$inverter findITerm Y] connect $inverted
$port connect $inverted
puts "in_ready now leaves through [$inverter getName]"

# scan outputs off, as for the placed netlist
foreach term [$block getBTerms] {
    if {[string match {scan_out*} [$term getName]]} {
        $term disconnect
        odb::dbBTerm_destroy $term
    }
}
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $::env(FAULT_NETLIST)
