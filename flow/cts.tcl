# Clock trees, timing repair behind them and legal placement
source [file join [file dirname [info script]] session.tcl]
load_checkpoint 3_3_placed

set db [ord::get_db]
set block [ord::get_db_block]

# The tree builder would give the SRAM clock pins a macro tree of their own, clocked well ahead
# of the registers. They leave their clock here and join the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] eq "CLOCK" && [$term getNet] ne "NULL"} {
            dict lappend macro_clocks $inst [list $term [[$term getNet] getName]]
            $term disconnect
        }
    }
}

# trees
set clock_vt L
set clock_root_buffer BUFx16f_ASAP7_75t_$clock_vt
set clock_buffers [lmap size {4 8 12} { string cat BUFx $size _ASAP7_75t_ $clock_vt }]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    {*}[options_of clock_tree_synthesis]

# Port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Nets of each ungated tree, from its port down through buffers and inverters, with the count
# of inversions on the way
proc tree_nets {port} {
    set found {}
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet] 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inversions]
        dict set found $net $inversions
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set master [[[$term getInst] getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                set output [[lindex [lmap pin [[$term getInst] getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output [expr {$inversions + [string match INV* $master]}]
                }
            }
        }
    }
    return $found
}

proc pin_location {term} {
    lrange [$term getAvgXY] 1 2
}

proc late_arrival {term corner} {
    set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return inf
    }
    expr {($early + $late) / 2}
}

# Each macro gets a clock buffer of its own, fed from a net of its ungated tree that clocks it
# 4 ps ahead of the mean register arrival. The early clock gives the 50 ps of SRAM input hold a
# start, and the read data the time that address and write data lose. The best few nets by a
# rough estimate of buffer and wire delay are tried and timed at both corners. Wire counts
# against a candidate at 1 ps per 5 um. Each ps that the macro buffers on a net have added to
# the registers below it since the tree was built counts twice, because it moves all of them.
#
# Each net is tried with the buffer beside its nearest pin, halfway and beside the SRAM, and
# with a second buffer beside the net that drives the wire to the first. Buffers always hung
# beside the SRAMs loaded the small ungated leaves of the tree with their wires, and the bank
# read flags and the core reset synchronizer on those leaves came 20 to 25 ps late. A single
# buffer that drives a long wire into the SRAM's 25 fF pin is later at FF, against the
# registers, than at SS. The timer follows each move and connection without a new estimate.
proc place_between {from to share} {
    lassign $from from_x from_y
    lassign $to to_x to_y
    list [expr {int($from_x + $share * ($to_x - $from_x))}] [expr {int($from_y + $share * ($to_y - $from_y))}]
}

set macro_clock_buffer BUFx12_ASAP7_75t_$clock_vt
set buffer_delay 40.0
set wire_delay_per_um 0.4
set wire_cost_per_um 0.2
set push_cost 2.0
set trials 12
set feed_shapes {{0.0} {0.5} {1.0} {0.0 1.0}}
set macro_lead 4.0
set hookup [open $report_dir/cts_macro_clocks.txt w]
set driver_arrivals {}
set tree_loads {}
dict for {inst pins} $macro_clocks {
    lassign [lindex $pins 0] term port
    if {![dict exists $driver_arrivals $port]} {
        set drivers {}
        dict for {net inversions} [tree_nets $port] {
            if {$inversions % 2 || [llength [$net getBTerms]]} continue
            set driver [lindex [lmap pin [$net getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
            set load [lindex [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0]
            dict set drivers $net [late_arrival $driver slow]
            dict set tree_loads $net [list $load [late_arrival $load slow]]
        }
        dict set driver_arrivals $port $drivers
        foreach corner {slow fast} {
            dict set targets $port $corner [expr {[mean_clock_arrival $port $corner] - $macro_lead}]
        }
    }
    set target [dict get $targets $port]
    set pin_place [pin_location $term]
    lassign $pin_place x y

    set ranked {}
    dict for {net driver_arrival} [dict get $driver_arrivals $port] {
        set distance inf
        foreach pin [$net getITerms] {
            lassign [pin_location $pin] pin_x pin_y
            set gap [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$gap < $distance} {
                set distance $gap
                set nearest [list $pin_x $pin_y]
            }
        }
        set distance [ord::dbu_to_microns $distance]
        set miss inf
        foreach buffers {1 2} {
            set estimate [expr {$driver_arrival + $buffers * $buffer_delay + $wire_delay_per_um * $distance}]
            set miss [expr {min($miss, abs($estimate - [dict get $target slow]))}]
        }
        lappend ranked [list [expr {$miss + $wire_cost_per_um * $distance}] $net $distance $nearest]
    }

    set name [string map {/ _ . _ \\ {} [ {} ] {}} [$inst getName]]_clock
    set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    foreach pair $pins {
        [lindex $pair 0] connect $output
    }
    $buffer setPlacementStatus PLACED
    set feed [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] ${name}_feed]
    set feed_net [odb::dbNet_create $block ${name}_feed_net]
    $feed_net setSigType CLOCK
    [$feed findITerm Y] connect $feed_net
    $feed setPlacementStatus PLACED

    set best {}
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$trials - 1}]] {
        lassign $candidate - net distance nearest
        lassign [dict get $tree_loads $net] load before
        foreach shape $feed_shapes {
            if {[llength $shape] > 1} {
                $feed setLocation {*}[place_between $nearest $pin_place [lindex $shape 0]]
                [$feed findITerm A] connect $net
                [$buffer findITerm A] connect $feed_net
            } else {
                [$buffer findITerm A] connect $net
            }
            $buffer setLocation {*}[place_between $nearest $pin_place [lindex $shape end]]
            set cost [expr {$wire_cost_per_um * $distance}]
            set arrivals {}
            foreach corner {slow fast} {
                set arrival [late_arrival $term $corner]
                dict set arrivals $corner $arrival
                set cost [expr {$cost + abs($arrival - [dict get $target $corner])}]
            }
            set push [expr {max(0.0, [late_arrival $load slow] - $before)}]
            set cost [expr {$cost + $push_cost * $push}]
            puts [format "macro clock trial %s %s %.1f um, buffers at %s, arrival %.1f ps at SS and %.1f at FF, push %.1f" \
                [$inst getName] [$net getName] $distance $shape [dict get $arrivals slow] [dict get $arrivals fast] $push]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $net $distance $nearest $shape $arrivals $push]
            }
            [$buffer findITerm A] disconnect
            [$feed findITerm A] disconnect
        }
    }

    lassign $best - net distance nearest shape arrivals push
    if {[llength $shape] > 1} {
        $feed setLocation {*}[place_between $nearest $pin_place [lindex $shape 0]]
        [$feed findITerm A] connect $net
        [$buffer findITerm A] connect $feed_net
    } else {
        [$feed findITerm Y] disconnect
        odb::dbInst_destroy $feed
        odb::dbNet_destroy $feed_net
        [$buffer findITerm A] connect $net
    }
    $buffer setLocation {*}[place_between $nearest $pin_place [lindex $shape end]]
    puts $hookup [format "%-48s from %-28s %6.1f um, buffers at %-7s arrival %6.1f ps at SS and %6.1f ps at FF against %6.1f and %6.1f, %4.1f ps on the net" \
        [$inst getName] [$net getName] $distance $shape [dict get $arrivals slow] [dict get $arrivals fast] \
        [dict get $target slow] [dict get $target fast] $push]
}
close $hookup
detailed_placement
estimate_parasitics -placement
report_clock_tree $report_dir/cts_tree.txt
report_stage $report_dir/cts_tree_timing.txt

# The SRAM inputs need 50 ps of hold at every corner, the flops far less. A higher hold
# uncertainty on the macro clock pins keeps a margin for routing there alone. The pin's
# uncertainty replaces the SDC's 8 ps, in both modes.
set macro_hold_margin 10
foreach mode {shift func} {
    set_mode $mode
    dict for {inst pins} $macro_clocks {
        foreach pair $pins {
            set pin [get_pins [$inst getName]/[[[lindex $pair 0] getMTerm] getName]]
            set_clock_uncertainty -hold [expr {8 + $macro_hold_margin}] $pin
        }
    }
}

# Repair at the slow corner for setup and at the fast corner for hold. Slews keep a margin for
# the extracted wires, which load the long nets more than these estimates.
repair_electrical -slew_margin 15
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5 {*}[options_of hold_repair]
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_tree $report_dir/cts_repaired_tree.txt
report_stage $report_dir/cts.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} >> $report_dir/cts.txt
report_checks -path_delay min -scenes fast -group_path_count 5 >> $report_dir/cts.txt

save_checkpoint 4_1_cts
