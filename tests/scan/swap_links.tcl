# A copy of the placed netlist with the scan inputs of two flops of one chain swapped
source [file join [file dirname [info script]] .. .. flow session.tcl]
load_checkpoint 3_3_placed no

set block [ord::get_db_block]
set chain 3
set positions {100 600}

set table [open $build_dir/scan_chains.tsv]
set names {}
foreach line [split [read $table] \n] {
    lassign [split $line \t] line_chain position instance
    if {$line_chain eq $chain && $position in $positions} {
        lappend names $instance
    }
}
close $table
if {[llength $names] != 2} {
    error "chain $chain has no flops at positions $positions"
}

lassign [lmap name $names { [$block findInst $name] findITerm SI }] first second
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "swapped the scan inputs of [join $names { and }]"

write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $::env(FAULT_NETLIST)
