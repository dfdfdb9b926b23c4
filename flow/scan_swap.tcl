# Scan flops in place of the plain ones, before placement
source [file join [file dirname [info script]] session.tcl]
# Constraints that name the replaced flops' pins are read again by the next stage.
load_checkpoint 2_4_grid no

set db [ord::get_db]
set block [ord::get_db_block]

proc port_net {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} {
        error "no port $name"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $term connect $net
    }
    return $net
}
set scan_enable [port_net scan_en]

# Flops with an asynchronous set or clear (synchronizers, handshake outputs) have no scan twin
# and stay plain. ASAP7's scan flop has only QN, as the plain flop that it replaces.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(DFF[A-Z]+x[0-9]+)_ASAP7_75t_(R|L|SL)$} $name -> kind vt]} {
        continue
    }
    if {![dict exists $scan_swap $kind]} {
        dict incr kept $name
        continue
    }
    set master [$db findMaster [dict get $scan_swap $kind]_ASAP7_75t_$vt]
    set connections {}
    foreach pin {D CLK QN} {
        lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    set instance_name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $instance_name]
    foreach {pin net} $connections {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

set summary [open $report_dir/scan_swap.txt w]
foreach channel [list stdout $summary] {
    puts $channel "scan flops $swapped"
    dict for {name count} $kept {
        puts $channel "left plain $count $name"
    }
}
close $summary

save_checkpoint 2_5_scan
