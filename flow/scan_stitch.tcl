# Scan chains stitched by placement: 16 chains, chain 0 headed by the apb_clk flops
source [file join [file dirname [info script]] session.tcl]
load_checkpoint 3_1_global

set db [ord::get_db]
set block [ord::get_db_block]

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by clock domain
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] $inst
    }
}

# The clock of a flop is the port that its clock pin reaches back through clock gates and buffers.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    error "the clock of [$inst getName] reaches no port"
}

set apb_names {}
dict for {name inst} $scan_flops {
    switch [clock_port $inst] {
        apb_clk { lappend apb_names $name }
        core_clk {}
        default { error "$name is clocked by neither core_clk nor apb_clk" }
    }
}
set total [dict size $scan_flops]

# A synchronizer's first stage always shifts straight into its second stage, so that no chain
# ends on it and it feeds no flop but the next one. The second stage is found through the
# inverters and buffers that synthesis and placement put between them.
proc next_flop {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                set master [[[$load getInst] getMaster] getName]
                if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "D"} {
                    return [$load getInst]
                }
                if {[regexp {^(INV|BUF)} $master]} {
                    lappend further [[[$load getInst] findITerm Y] getNet]
                }
            }
        }
        set nets $further
    }
    error "no second stage after [$inst getName]"
}

set second_of {}
dict for {name inst} $scan_flops {
    if {[string match -nocase $synchronizer_first_stage $name]} {
        dict set second_of $name [[next_flop $inst] getName]
    }
}

# units of one flop, or of a first and second stage, with the place of the first
proc units_of {names} {
    set seconds [dict values $::second_of]
    set units {}
    foreach name $names {
        if {$name in $seconds} continue
        set unit [list $name]
        if {[dict exists $::second_of $name]} {
            lappend unit [dict get $::second_of $name]
        }
        lassign [centre_of [dict get $::scan_flops $name]] x y
        lappend units [list $x $y $unit]
    }
    return $units
}

set apb_units [units_of $apb_names]
set core_names [lmap name [dict keys $scan_flops] { expr {$name in $apb_names ? [continue] : $name} }]
set core_units [units_of $core_names]

# chain lengths differ by one at most
set chains $scan_chain_count
set base [expr {$total / $chains}]
set longer [expr {$total % $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    dict set length $chain [expr {$base + ($chain < $longer ? 1 : 0)}]
}
if {[llength $apb_names] > [dict get $length 0]} {
    error "[llength $apb_names] apb_clk flops do not fit in one chain of [dict get $length 0]"
}

# Core flops are cut into strips from west to east. Chain 0 takes the strip under the apb_clk
# flops; the others take the remaining strips in the order of their pins along the north edge.
set apb_x 0
foreach unit $apb_units {
    set apb_x [expr {$apb_x + [lindex $unit 0]}]
}
set apb_x [expr {$apb_x / max([llength $apb_units], 1)}]
set core_units [lsort -integer -index 0 $core_units]
set core_count [llength $core_names]
set seen 0
foreach unit $core_units {
    if {[lindex $unit 0] >= $apb_x} break
    incr seen [llength [lindex $unit 2]]
}
set apb_strip [expr {min($chains - 1, $seen * $chains / max($core_count, 1))}]

set pin_order {}
for {set chain 1} {$chain < $chains} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    set box [[lindex [$term getBPins] 0] getBBox]
    lappend pin_order [list [$box xMin] $chain]
}
set strip_chains [lmap pair [lsort -integer -index 0 $pin_order] { lindex $pair 1 }]
set strip_chains [linsert $strip_chains $apb_strip 0]

# strips by count, a pair that would overrun a strip waits for the next one
set strips {}
set waiting {}
set index 0
foreach chain $strip_chains {
    set room [expr {[dict get $length $chain] - ($chain == 0 ? [llength $apb_names] : 0)}]
    set strip {}
    while {$room > 0} {
        if {[llength $waiting] && [llength [lindex $waiting 0 2]] <= $room} {
            set unit [lindex $waiting 0]
            set waiting [lrange $waiting 1 end]
        } elseif {$index < [llength $core_units]} {
            set unit [lindex $core_units $index]
            incr index
            if {[llength [lindex $unit 2]] > $room} {
                lappend waiting $unit
                continue
            }
        } else {
            error "core flops ran out while filling chain $chain"
        }
        lappend strip $unit
        incr room -[llength [lindex $unit 2]]
    }
    dict set strips $chain $strip
}
if {$index < [llength $core_units] || [llength $waiting]} {
    error "flops left over after the last strip"
}

# Each strip runs down its west half and back up its east half, so both ends lie north.
proc snake {units} {
    set units [lsort -integer -index 0 $units]
    set half [expr {[llength $units] / 2}]
    set west [lsort -integer -decreasing -index 1 [lrange $units 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 1 [lrange $units $half end]]
    concat $west $east
}

# apb_clk flops from the northmost on, each to the nearest one left
proc nearest_path {units} {
    set units [lsort -integer -decreasing -index 1 $units]
    set path [list [lindex $units 0]]
    set units [lrange $units 1 end]
    while {[llength $units]} {
        lassign [lindex $path end] x y
        set best 0
        set best_distance inf
        set position 0
        foreach unit $units {
            set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $position
            }
            incr position
        }
        lappend path [lindex $units $best]
        set units [lreplace $units $best $best]
    }
    return $path
}

proc flops_of {units} {
    set names {}
    foreach unit $units {
        lappend names {*}[lindex $unit 2]
    }
    lmap name $names { dict get $::scan_flops $name }
}

proc port_net {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
        $term connect $net
    }
    return $net
}

# Scan outputs are tied low until now: each port leaves its tie net for the end of its chain.
set ties {}
proc free_port {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    set net [$term getNet]
    if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lappend ::ties [$driver getInst]
            }
        }
        $term disconnect
    }
    return $term
}

set report [open $report_dir/scan_chains.txt w]
set order [open $build_dir/scan_chains.tsv w]
puts $order "# written by flow/scan_stitch.tcl: chain, position, instance"
for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [flops_of [snake [dict get $strips $chain]]]
    set net [port_net "scan_in\[$chain\]"]
    if {$chain == 0} {
        set apb_flops [flops_of [nearest_path $apb_units]]
        foreach flop $apb_flops {
            [$flop findITerm SI] connect $net
            set net [output_net $flop QN]
        }

        # Lockup latch: the last apb_clk flop's data is held through the low phase of apb_clk,
        # so the first core_clk flop takes it on the same edge without a race.
        set latch [odb::dbInst_create $block [$db findMaster $scan_lockup_master] scan_lockup_apb]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [port_net apb_clk]
        set net [odb::dbNet_create $block scan_lockup_apb_Q]
        [$latch findITerm Q] connect $net
        set box [[lindex $apb_flops end] getBBox]
        $latch setLocation [$box xMin] [$box yMin]
        $latch setPlacementStatus PLACED
        set flops [concat $apb_flops $flops]
    }
    foreach flop [lrange $flops [expr {$chain == 0 ? [llength $apb_flops] : 0}] end] {
        [$flop findITerm SI] connect $net
        set net [output_net $flop QN]
    }
    set term [free_port "scan_out\[$chain\]"]
    $term connect $net
    puts $report [format "chain %2d  %5d flops  %s .. %s" $chain [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    set position 0
    foreach flop $flops {
        puts $order "$chain\t$position\t[$flop getName]"
        incr position
    }
}
close $order
close $report

# tie cells that now drive nothing
foreach tie [lsort -unique $ties] {
    set used 0
    foreach term [$tie getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && ([llength [[$term getNet] getITerms]] > 1 || [llength [[$term getNet] getBTerms]])} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $tie
    }
}
global_connect

save_checkpoint 3_2_stitched
