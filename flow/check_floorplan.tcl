# Floorplan and scan targets held against a placed layout:
# openroad -no_init -exit flow/check_floorplan.tcl, with PLACED_DEF, FLOORPLAN_DEF and PLAN set
source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PLACED_DEF)
source $::env(PLAN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc verdict {ok text} {
    if {$ok} {
        puts "ok    $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

proc um {value} {
    expr {double($value) / $::dbu}
}

proc box_of {object} {
    set box [$object getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
lassign [list [um [$die xMax]] [um [$die yMax]]] die_width die_height
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# outline and starting utilization, from the synthesized netlist in the floorplan's DEF
set aspect [expr {$die_width / $die_height}]
verdict [expr {abs($aspect - $die_aspect) <= 0.01}] [format "die %.2f x %.2f um, aspect %.3f (plan %.2f)" $die_width $die_height $aspect $die_aspect]

set masters {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        dict set masters [$master getName] [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set start_area 0.0
set reading 0
set text [open $::env(FLOORPLAN_DEF)]
while {[gets $text line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set reading 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$reading && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
        set start_area [expr {$start_area + [dict get $masters $master]}]
    }
}
close $text
set start_utilization [expr {100.0 * $start_area / $core_area}]
verdict [expr {abs($start_utilization - 100.0 * $core_utilization) <= 0.5}] \
    [format "starting utilization %.2f%% (plan %.0f%%)" $start_utilization [expr {100.0 * $core_utilization}]]

set placed_area 0.0
foreach inst [$block getInsts] {
    set placed_area [expr {$placed_area + [dict get $masters [[$inst getMaster] getName]]}]
}
puts [format "info  placed utilization %.2f%%, cells, taps and macros" [expr {100.0 * $placed_area / $core_area}]]

# placed cells, once
set cell_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lappend cell_boxes [concat [box_of $inst] [list [$inst getName]]]
}

# macros: placed, mirrored only, pin edge towards a free channel
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
verdict [expr {[llength $macros] == 15}] "[llength $macros] macros (plan 15)"

proc signal_pins {master} {
    set count 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}

# Pins sit on the master's west edge, so R0 and MX face west and MY and R180 face east.
proc facing {inst} {
    expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}
}

set channels {}
set vertical_tracks [expr {0.5 * (1 / 0.036 + 1 / 0.048 + 1 / 0.064)}]
foreach inst $macros {
    set name [$inst getName]
    set orientation [$inst getOrient]
    verdict [expr {$orientation in {R0 MX MY R180}}] "$name orientation $orientation, mirrored only"
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed in place"

    # free width in front of the pin edge, to the next macro or the core edge
    lassign [box_of $inst] left bottom right top
    set side [facing $inst]
    set free [expr {$side eq "west" ? $left - $core_left : $core_right - $right}]
    set pins [signal_pins [$inst getMaster]]
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [box_of $other] other_left other_bottom other_right other_top
        if {$other_top <= $bottom || $other_bottom >= $top} continue
        if {$side eq "west" && $other_right <= $left} {
            set gap [expr {$left - $other_right}]
            set shared [expr {[facing $other] eq "east"}]
        } elseif {$side eq "east" && $other_left >= $right} {
            set gap [expr {$other_left - $right}]
            set shared [expr {[facing $other] eq "west"}]
        } else {
            continue
        }
        if {$gap < $free} {
            set free $gap
            set pins [expr {[signal_pins [$inst getMaster]] + ($shared ? [signal_pins [$other getMaster]] : 0)}]
        }
    }
    set needed [expr {$pins / $vertical_tracks}]
    verdict [expr {$free >= $needed - 1e-6}] [format "%s pin channel %.2f um to the %s, %d pins need %.2f" $name $free $side $pins $needed]
    set channel_width [expr {min($free, $needed)}]
    if {$side eq "west"} {
        dict set channels [format %.3f,%.3f [expr {$left - $channel_width}] $bottom] [list [expr {$left - $channel_width}] $bottom $left $top]
    } else {
        dict set channels [format %.3f,%.3f $right $bottom] [list $right $bottom [expr {$right + $channel_width}] $top]
    }
}

# Channels in front of macro pins hold cells at no more than the planned density, with ten
# points for the buffers that repair adds after global placement.
set crowded {}
set fullest 0.0
dict for {key channel} $channels {
    lassign $channel channel_left channel_bottom channel_right channel_top
    set used 0.0
    foreach cell $cell_boxes {
        lassign $cell left bottom right top
        set width [expr {min($right, $channel_right) - max($left, $channel_left)}]
        set height [expr {min($top, $channel_top) - max($bottom, $channel_bottom)}]
        if {$width > 0 && $height > 0} {
            set used [expr {$used + $width * $height}]
        }
    }
    set density [expr {100.0 * $used / (($channel_right - $channel_left) * ($channel_top - $channel_bottom))}]
    set fullest [expr {max($fullest, $density)}]
    if {$density > $plan(channel_density) + 10} {
        lappend crowded [format "%.0f%% at %.1f %.1f" $density $channel_left $channel_bottom]
    }
}
verdict [expr {![llength $crowded]}] [format "%d pin channels, the fullest at %.0f%% (plan %d%%, +10) %s" [dict size $channels] $fullest $plan(channel_density) [join $crowded {; }]]

# keep-outs: no cell within the halo of a macro
set intruders 0
set first ""
set macro_boxes [lmap macro $macros { box_of $macro }]
foreach cell $cell_boxes {
    lassign $cell left bottom right top name
    foreach macro_box $macro_boxes {
        lassign $macro_box macro_left macro_bottom macro_right macro_top
        if {$right > $macro_left - $plan(halo_x) + 1e-6 && $left < $macro_right + $plan(halo_x) - 1e-6 &&
            $top > $macro_bottom - $plan(halo_y) + 1e-6 && $bottom < $macro_top + $plan(halo_y) - 1e-6} {
            incr intruders
            if {$first eq ""} {
                set first "$name at [format {%.2f %.2f} $left $bottom]"
            }
        }
    }
}
verdict [expr {$intruders == 0}] "$intruders cells inside the macro halos of $plan(halo_x) x $plan(halo_y) um $first"

# pins by interface edge
proc pin_place {term} {
    set found {}
    foreach pin [$term getBPins] {
        lassign [box_of $pin] left bottom right top
        lappend found [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}] [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    }
    return $found
}

proc edge_of {x y} {
    set tolerance 0.5
    if {$x <= $tolerance} { return west }
    if {$x >= $::die_width - $tolerance} { return east }
    if {$y <= $tolerance} { return south }
    if {$y >= $::die_height - $tolerance} { return north }
    return inside
}

set wrong {}
set top_layer [lindex [split $signal_layers -] end]
set top_number [string range $top_layer 1 end]
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    switch -glob $name {
        in_* { set edge west }
        out_* { set edge east }
        apb_* - scan_* { set edge north }
        core_clk - core_rst_n { set edge south }
        default { set edge unknown }
    }
    set place [pin_place $term]
    if {![llength $place]} {
        lappend wrong "$name unplaced"
        continue
    }
    lassign $place x y layer
    if {[edge_of $x $y] ne $edge} {
        lappend wrong "$name on the [edge_of $x $y] edge, not $edge"
    }
    if {[string range $layer 1 end] > $top_number} {
        lappend wrong "$name on $layer, above $top_layer"
    }
    if {$name eq "core_clk" && abs($x - $plan(centre)) > $plan(clock_gap) / 2} {
        lappend wrong "core_clk at x [format %.2f $x], outside the centre gap"
    }
}
verdict [expr {![llength $wrong]}] "pins on their interface edges and signal layers [join [lrange $wrong 0 4] {; }]"

# supply pins on M9 only, signal routing within M1-M7
set supply_layers {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                dict set supply_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
verdict [expr {[dict keys $supply_layers] eq {M9}}] "supply pins on [dict keys $supply_layers] (plan M9)"
lassign [split $signal_layers -] low high
verdict [expr {[string range $low 1 end] >= 1 && [string range $high 1 end] <= 7}] "signal layers $signal_layers within M1-M7"
lassign [split $clock_layers -] low high
verdict [expr {[string range $low 1 end] >= 1 && [string range $high 1 end] <= 7}] "clock trunk layers $clock_layers within M1-M7"
set high_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {[string range [[$decoder getLayer] getName] 1 end] > 7} {
            incr high_wires
            break
        }
    }
}
verdict [expr {$high_wires == 0}] "$high_wires signal nets with wires above M7"

# scan chains, traced from scan_in to scan_out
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
        } elseif {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# the next scan element on a net, through buffers and inverters
proc next_element {net chain} {
    set nets [list $net]
    set found {}
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach term [$net getBTerms] {
                if {[$term getName] eq "scan_out\[$chain\]"} {
                    lappend found port
                }
            }
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} continue
                set inst [$term getInst]
                set master [[$inst getMaster] getName]
                set pin [[$term getMTerm] getName]
                if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    lappend further [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $further
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

set lengths {}
set chained 0
set problems {}
set apb_heads 0
for {set chain 0} {$chain < 64} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL"} break
    set net [$term getNet]
    set elements {}
    set ended 0
    while {$net ne "NULL" && [llength $elements] <= $scan_flops} {
        set next [next_element $net $chain]
        if {[llength $next] != 1} {
            if {[llength $next] == 0} {
                lappend problems "chain $chain breaks after [llength $elements] elements"
            } else {
                lappend problems "chain $chain forks after [llength $elements] elements"
            }
            break
        }
        if {$next eq "port"} {
            set ended 1
            break
        }
        lappend elements $next
        set net [[$next findITerm [expr {[string match DLL* [[$next getMaster] getName]] ? "Q" : "QN"}]] getNet]
    }
    set flops [lmap element $elements { expr {[string match SDFH* [[$element getMaster] getName]] ? $element : [continue]} }]
    dict set lengths $chain [llength $flops]
    incr chained [llength $flops]
    if {!$ended} continue

    # apb_clk flops only at the head, then one lockup latch
    set domains [lmap element $elements {
        expr {[string match DLL* [[$element getMaster] getName]] ? "latch" : [clock_port $element]}
    }]
    set count [llength [lsearch -all -exact $domains apb_clk]]
    set latches [llength [lsearch -all -exact $domains latch]]
    if {$count} {
        incr apb_heads
        if {[lsearch -exact [lrange $domains 0 [expr {$count - 1}]] core_clk] >= 0 || [lindex $domains $count] ne "latch"} {
            lappend problems "chain $chain mixes apb_clk flops with others or has no lockup latch after them"
        }
    }
    if {$latches > ($count ? 1 : 0)} {
        lappend problems "chain $chain has a latch that follows no apb_clk flops"
    }
    if {[string match -nocase $synchronizer_first_stage [[lindex $elements end] getName]]} {
        lappend problems "chain $chain ends on the synchronizer stage [[lindex $elements end] getName]"
    }
}
set values [dict values $lengths]
verdict [expr {[dict size $lengths] == $scan_chain_count}] "[dict size $lengths] scan chains (plan $scan_chain_count)"
if {[llength $values]} {
    set shortest [tcl::mathfunc::min {*}$values]
    set longest [tcl::mathfunc::max {*}$values]
    verdict [expr {$longest - $shortest <= 1}] "chain lengths $shortest to $longest flops"
}
verdict [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"
verdict [expr {$apb_heads == 1}] "apb_clk flops head $apb_heads chain, followed by a lockup latch"
verdict [expr {![llength $problems]}] "chains end at their scan_out, one element after another [join [lrange $problems 0 4] {; }]"

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: passed"
