# Functional ECO on the routed layout of the release: the cones that flow/eco_cones.py found are
# copied in, the logic that they replace is swept, and only the touched nets are routed again.
source [file join [file dirname [info script]] session.tcl]
set eco_prefix $::env(ECO_PREFIX)
set start_dir $::env(ECO_START_DIR)
source $::env(ECO_CONES)

set_thread_count $thread_count
read_libraries
read_db $start_dir/final/$design_top.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints
read_spef $start_dir/$::env(ECO_START_SPEF)

set db [ord::get_db]
set block [ord::get_db_block]
report_stage $report_dir/functional_eco_before.txt

# Each net with the cells, pins, masters and places that it joins, to find what the ECO touched
proc net_pins {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend pins [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        foreach term [$net getBTerms] {
            lappend pins [list port [$term getName]]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}
set pins_before [net_pins]
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# Synthesis writes bus indices of instance names plainly, the database escapes them.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "no instance $name in the layout"
    }
    return $inst
}

proc find_pin {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "no pin $pin on [$inst getName]"
    }
    return $term
}

# The net of a key from eco_cones.py: a new net of the copy, the output of a register, clock gate
# or macro that the layout keeps, or a port. An input port's net is taken behind its buffer.
proc key_net {key} {
    set block [ord::get_db_block]
    switch [lindex $key 0] {
        drives {
            return [dict get $::redriven [lrange $key 1 2]]
        }
        new {
            set name "$::eco_prefix[regsub -all {[^A-Za-z0-9_]} [lindex $key 1] _]"
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        at {
            set term [find_pin [find_inst [lindex $key 1]] [lindex $key 2]]
            set net [$term getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "$::eco_prefix[regsub -all {[^A-Za-z0-9_]} [lindex $key 1]_[lindex $key 2] _]"]
                $term connect $net
            }
            return $net
        }
        port {
            set net [[$block findBTerm [lindex $key 1]] getNet]
            set buffers {}
            foreach term [$net getITerms] {
                set load [$term getInst]
                if {[$term isInputSignal] && [regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
                    lappend buffers [$load getName]
                }
            }
            if {[llength $buffers]} {
                return [[$block findInst [lindex [lsort $buffers] 0]] findITerm Y]
            }
            return $net
        }
    }
    error "unknown key $key"
}

proc key_net_of {key} {
    set net [key_net $key]
    if {[string match *dbITerm* $net]} {
        set net [$net getNet]
    }
    return $net
}

# nets left behind, by name, for the sweep
set orphaned {}
proc note_orphan {net} {
    if {$net ne "NULL"} {
        lappend ::orphaned [$net getName]
    }
}

# Nets that copied cells take over: their old drivers let go of them here and go in the sweep.
set redriven {}
set released {}
foreach redrive $eco_redrives {
    lassign $redrive name pin
    set inst [find_inst $name]
    set term [find_pin $inst $pin]
    dict set redriven [list $name $pin] [$term getNet]
    $term disconnect
    lappend released $inst
}

# new registers: the scan twin of the synthesized flop, under its own name
set added_registers {}
foreach register $eco_registers {
    lassign $register name cell connections
    if {![regexp {^(DFF[A-Z]+x[0-9]+)_ASAP7_75t_(R|L|SL)$} $cell -> kind vt] || ![dict exists $scan_swap $kind]} {
        error "new register $name is a $cell, which has no scan twin"
    }
    set master [$db findMaster [dict get $scan_swap $kind]_ASAP7_75t_$vt]
    set inst [odb::dbInst_create $block $master [db_name $name]]
    lappend added_registers [list $inst $connections]
}

# copied cells
set added_cells {}
foreach cell $eco_cells {
    lassign $cell name master_name connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master "$eco_prefix[regsub -all {[^A-Za-z0-9_]} $name _]"]
    foreach connection $connections {
        lassign $connection pin key
        [find_pin $inst $pin] connect [key_net_of $key]
    }
    lappend added_cells $inst
}

# data pins of the new registers; the clock, scan enable and scan input come later. An output
# that the copied cells read already has its net.
foreach register $added_registers {
    lassign $register inst connections
    foreach connection $connections {
        lassign $connection pin key
        if {$pin eq "CLK" || [[find_pin $inst $pin] getNet] ne "NULL"} continue
        [find_pin $inst $pin] connect [key_net_of $key]
    }
}

# changed inputs of the registers and macros that the layout keeps
set reconnected 0
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin key
    set term [find_pin [find_inst $name] $pin]
    set new_net [key_net_of $key]
    if {[$term getNet] eq $new_net} continue
    note_orphan [$term getNet]
    $term disconnect
    $term connect $new_net
    incr reconnected
}
# pins of registers whose new kind of flop lacks them, each tied inactive by a tie cell of its own
foreach tie $eco_tied {
    lassign $tie name pin level
    set term [find_pin [find_inst $name] $pin]
    set tie_name "$eco_prefix[regsub -all {[^A-Za-z0-9_]} tie_${name}_$pin _]"
    set master [$db findMaster [expr {$level ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
    set inst [odb::dbInst_create $block $master $tie_name]
    set net [odb::dbNet_create $block ${tie_name}_level]
    [find_pin $inst [expr {$level ? "H" : "L"}]] connect $net
    note_orphan [$term getNet]
    $term disconnect
    $term connect $net
    lappend added_cells $inst
    incr reconnected
}
if {[llength $eco_ports]} {
    error "the change reaches output ports [lmap port $eco_ports { lindex $port 0 }], which this stage does not rewire"
}

# Sweep: cells whose outputs reach nothing any more, back along their inputs
proc is_logic {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    expr {![$master isBlock] && ![regexp {^(SDF|DFF|DLL|DHL|ICG|TAPCELL|FILLER|DECAP)} $name]}
}
proc drives_nothing {inst} {
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set net [$term getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return 1
}

# A swept cell goes with the nets that only it drove; its input nets are returned for the sweep.
proc remove_cell {driver} {
    set inputs {}
    foreach term [$driver getITerms] {
        set input [$term getNet]
        if {[$term isInputSignal] && $input ne "NULL"} {
            lappend inputs [$input getName]
        }
    }
    lappend ::removed [$driver getName]
    set outputs {}
    foreach term [$driver getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend outputs [$term getNet]
        }
    }
    # A port's net is held by keep_port_buffers; it stays held once the cell that reads it goes.
    set held {}
    foreach term [$driver getITerms] {
        set input [$term getNet]
        if {$input ne "NULL" && [$input isDoNotTouch]} {
            $input setDoNotTouch 0
            lappend held $input
        }
    }
    odb::dbInst_destroy $driver
    foreach input $held {
        $input setDoNotTouch 1
    }
    foreach output $outputs {
        if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
    return $inputs
}

set removed {}
set work [lsort -unique $orphaned]
foreach inst $released {
    set work [concat $work [remove_cell $inst]]
}
while {[llength $work]} {
    set net [$block findNet [lindex $work end]]
    set work [lrange $work 0 end-1]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || $driver eq "" || ![is_logic $driver] || ![drives_nothing $driver]} continue
    set work [concat $work [remove_cell $driver]]
}

# First places: each new cell at the mean of the pins that it joins, repeated so that cells
# joined only to other new cells settle between them.
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set new_insts [concat $added_cells [lmap register $added_registers { lindex $register 0 }]]
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM COVER}} {
        dict set placed [$inst getName] 1
    }
}
foreach inst $new_insts {
    dict unset placed [$inst getName]
}
set positions {}
proc place_of {inst} {
    set name [$inst getName]
    if {[dict exists $::placed $name]} {
        return [centre_of $inst]
    }
    if {[dict exists $::positions $name]} {
        return [dict get $::positions $name]
    }
    return {}
}
for {set round 0} {$round < 12} {incr round} {
    foreach inst $new_insts {
        set points {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[$term isInputSignal]} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        lappend points [place_of [$other getInst]]
                    }
                }
                foreach port [$net getBTerms] {
                    set box [$port getBBox]
                    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
            } else {
                foreach other [$net getITerms] {
                    if {[$other getInst] ne $inst} {
                        lappend points [place_of [$other getInst]]
                    }
                }
            }
        }
        set points [lsearch -all -inline -not -exact $points {}]
        if {[llength $points]} {
            set sum_x 0
            set sum_y 0
            foreach point $points {
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
            }
            dict set positions [$inst getName] [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
        }
    }
}
foreach inst $new_insts {
    set name [$inst getName]
    if {![dict exists $positions $name]} {
        error "$name joins no placed cell"
    }
    lassign [dict get $positions $name] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Clock and scan enable of a new register: the leaf net and scan enable net of the nearest
# register that the new netlist clocks from the same clock gate or port. No tree is built.
set clock_peers {}
foreach pair $eco_clock_peers {
    dict set clock_peers [db_name [lindex $pair 0]] [lindex $pair 1]
}
set clock_joins {}
foreach register $added_registers {
    lassign $register inst connections
    lassign [centre_of $inst] x y
    set best ""
    set best_distance 0
    foreach peer [dict get $clock_peers [$inst getName]] {
        set peer_inst [$block findInst [db_name $peer]]
        if {$peer_inst eq "NULL" || ![string match SDFH* [[$peer_inst getMaster] getName]]} continue
        lassign [centre_of $peer_inst] peer_x peer_y
        set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $peer_inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register of the layout shares the clock of [$inst getName]"
    }
    [find_pin $inst CLK] connect [[find_pin $best CLK] getNet]
    [find_pin $inst SE] connect [[find_pin $best SE] getNet]
    lappend clock_joins [list [$inst getName] [[[find_pin $best CLK] getNet] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# Scan: each new register goes into one of the shortest chains, at the link nearest to it, so the
# chains still differ by one flop at most. Chain 0 holds the apb_clk flops and the lockup latch
# and is left as it is.
set chains {}
set order [open $start_dir/scan_chains.tsv]
foreach line [split [read $order] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] chain position name
    dict lappend chains $chain $name
}
close $order
set scan_insertions {}
foreach register $added_registers {
    set inst [lindex $register 0]
    lassign [centre_of $inst] x y
    set shortest [tcl::mathfunc::min {*}[lmap {chain names} $chains { llength $names }]]
    set best ""
    dict for {chain names} $chains {
        if {$chain == 0 || [llength $names] != $shortest} continue
        for {set position 0} {$position < [llength $names] - 1} {incr position} {
            set from [$block findInst [lindex $names $position]]
            set to [$block findInst [lindex $names $position+1]]
            lassign [centre_of $from] from_x from_y
            lassign [centre_of $to] to_x to_y
            set distance [expr {abs($from_x - $x) + abs($from_y - $y) + abs($to_x - $x) + abs($to_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $chain $position]
            }
        }
    }
    lassign $best distance chain position
    set names [dict get $chains $chain]
    set from [$block findInst [lindex $names $position]]
    set to [$block findInst [lindex $names $position+1]]
    # The link may pass hold buffers, which stay in front of the new register.
    set link [[find_pin $to SI] getNet]
    set source $link
    for {set depth 0} {$depth < 16 && $source ne [[find_pin $from QN] getNet]} {incr depth} {
        set driver ""
        foreach term [$source getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
        set source [[find_pin $driver A] getNet]
    }
    if {$source ne [[find_pin $from QN] getNet]} {
        error "chain $chain does not run from [$from getName] to [$to getName]"
    }
    [find_pin $inst SI] connect $link
    [find_pin $to SI] disconnect
    [find_pin $to SI] connect [[find_pin $inst QN] getNet]
    dict set chains $chain [linsert $names $position+1 [$inst getName]]
    lappend scan_insertions [list [$inst getName] $chain [expr {$position + 1}] [$from getName] [$to getName]]
}
set order [open $build_dir/scan_chains.tsv w]
puts $order "# written by flow/functional_eco.tcl: chain, position, instance"
dict for {chain names} $chains {
    set position 0
    foreach name $names {
        puts $order "$chain\t$position\t$name"
        incr position
    }
}
close $order
global_connect

# Legal places for the new cells only: every start cell is locked meanwhile.
proc lock_start {status} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::cells_before [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
            $inst setPlacementStatus $status
        }
    }
}
set locations_before {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} {
        dict set locations_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
}
lock_start LOCKED
detailed_placement
lock_start PLACED

# Repair on the touched logic only: every start cell and every net that the ECO did not touch is
# held, so repair adds buffers on the new nets rather than resizing start cells, and start cells
# stay locked, so neither the placement nor the clock tree changes.
proc touched_nets {before} {
    set names {}
    set after [net_pins]
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend names $name
        }
    }
    return $names
}
proc hold_start {held} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $::cells_before [$inst getName]]} {
            $inst setDoNotTouch $held
        }
    }
    set touched [touched_nets $::pins_before]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {$held && [$net getName] ni $touched} {
            $net setDoNotTouch 1
        } else {
            $net setDoNotTouch 0
        }
    }
    if {!$held} {
        keep_port_buffers
    }
}
proc repair_touched {} {
    hold_start 1
    lock_start LOCKED
    repair_timing -setup -setup_margin $::eco_setup_margin -sequence {buffer size} -skip_last_gasp
    repair_timing -hold -hold_margin 10 -skip_last_gasp -skip_cell_moves {*}[options_of hold_repair]
    hold_start 0
    detailed_placement
    lock_start PLACED
}

# Wires of every net whose pins changed or moved are taken out and routed again.
proc route_touched {pins_before} {
    set touched [touched_nets $pins_before]
    set block [ord::get_db_block]
    foreach name $touched {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    lassign [split $::signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $::report_dir/functional_eco_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
    return $touched
}

# The touched logic aims at the slack that the release keeps on its worst paths, so that the
# ECO does not set the block's setup margin.
set eco_setup_margin 40
estimate_parasitics -placement
report_stage $report_dir/functional_eco_edited.txt
repair_touched
set rerouted [route_touched $pins_before]

# A second round on extracted wires where the first left a miss on the touched logic
set rounds 1
extract_wires functional_eco_round
if {[worst_slack -max] < $eco_setup_margin / 2 || [worst_slack -min] < 0} {
    set pins_round [net_pins]
    remove_fillers
    global_route -start_incremental
    repair_touched
    set rerouted [lsort -unique [concat $rerouted [route_touched $pins_round]]]
    incr rounds
}
filler_placement $filler_masters
global_connect
check_placement -verbose
save_checkpoint $::env(ROUTED_STAGE)

# What the ECO did, against the start: cells added, removed, resized and moved, nets rerouted
set cells_after {}
foreach inst [$block getInsts] {
    dict set cells_after [$inst getName] [[$inst getMaster] getName]
}
set added [lmap name [dict keys $cells_after] { expr {[dict exists $cells_before $name] ? [continue] : $name} }]
set removed_cells [lmap name [dict keys $cells_before] { expr {[dict exists $cells_after $name] ? [continue] : $name} }]
set is_physical {name { regexp {^(FILLER|TAPCELL|DECAP)} $name }}
set resized {}
dict for {name master} $cells_before {
    if {[dict exists $cells_after $name] && [dict get $cells_after $name] ne $master && ![apply $is_physical $master]} {
        lappend resized $name
    }
}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations_before $name] && ![apply $is_physical [[$inst getMaster] getName]]
            && [dict get $locations_before $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
set summary [open $report_dir/functional_eco.txt w]
puts $summary "cells added [llength [lmap name $added { expr {[apply $is_physical [dict get $cells_after $name]] ? [continue] : $name} }]]"
puts $summary "cells removed [llength [lmap name $removed_cells { expr {[apply $is_physical [dict get $cells_before $name]] ? [continue] : $name} }]]"
puts $summary "cells resized [llength $resized]"
puts $summary "cells moved [llength $moved]"
puts $summary "nets rerouted [llength $rerouted]"
puts $summary "endpoints rewired $reconnected"
puts $summary "rounds $rounds"
puts $summary "router violations [router_violations $report_dir/functional_eco_drc.rpt]"
foreach join $clock_joins {
    puts $summary "clock [lindex $join 0] joins [lindex $join 1] of [lindex $join 2], [format %.1f [lindex $join 3]] um away"
}
foreach insertion $scan_insertions {
    lassign $insertion name chain position from to
    puts $summary "scan $name enters chain $chain at $position, between $from and $to"
}
foreach name $removed {
    puts $summary "swept $name"
}
foreach name $resized {
    puts $summary "resized $name [dict get $cells_before $name] [dict get $cells_after $name]"
}
foreach name $moved {
    puts $summary "moved $name"
}
close $summary

# The exceptions of the frozen check, as the sign-off configuration includes them
set frozen [open $build_dir/frozen_except.toml w]
puts $frozen "# written by flow/functional_eco.tcl from what the ECO did"
puts $frozen "\[frozen\]"
set names {}
foreach name [concat [lmap name $removed_cells { expr {[apply $is_physical [dict get $cells_before $name]] ? [continue] : $name} }] $resized] {
    lappend names "\"[string map {\\ \\\\} $name]\""
}
foreach register $added_registers {
    lappend names "\"[string map {\\ \\\\} [[lindex $register 0] getName]]\""
}
puts $frozen "except = \[[join $names {, }]\]"
close $frozen

# timing on extracted wires
extract_wires $::env(ROUTED_STAGE)
report_clock_tree $report_dir/functional_eco_tree.txt
report_stage $report_dir/functional_eco_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} >> $report_dir/functional_eco_timing.txt
report_checks -path_delay min -scenes fast -group_path_count 5 >> $report_dir/functional_eco_timing.txt
