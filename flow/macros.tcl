# Macro placement: bank row along the south edge, table pairs on the sides, warm start in the north
source [file join [file dirname [info script]] session.tcl]
load_checkpoint 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# macros by master and name, in bank order
proc find_macros {master pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match -nocase $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {[llength $found] != $count} {
        error "expected $count instances of $master named $pattern, found [llength $found]"
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

set coefficient_banks [find_macros fakeram_256x64 *coef* 4]
set state_banks [find_macros fakeram_256x64 *state* 4]
set table_banks [find_macros fakeram_256x128 * 4]
set warm_bank [find_macros fakeram7_64x256 * 1]
set ingress_queue [find_macros fakeregfile_128x64 *ingress* 1]
set egress_queue [find_macros fakeregfile_128x64 *egress* 1]

set placed [concat $coefficient_banks $state_banks $table_banks $warm_bank $ingress_queue $egress_queue]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $placed} {
        error "macro [$inst getName] ([[$inst getMaster] getName]) has no place in the plan"
    }
}

proc width_of {inst} {
    expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDefUnits]}
}

proc height_of {inst} {
    expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDefUnits]}
}

proc signal_pins {inst} {
    set count 0
    foreach term [[$inst getMaster] getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}

# Every macro pin leaves its channel on a vertical track of M3, M5 or M7, and half of those
# tracks are left to the wires. Widths round up to 1.08 um, twenty sites.
set vertical_tracks [expr {0.5 * (1 / 0.036 + 1 / 0.048 + 1 / 0.064)}]
proc channel_for {pins} {
    set width [expr {$pins / $::vertical_tracks}]
    expr {ceil($width / 1.08) * 1.08}
}

set bank_width [width_of [lindex $coefficient_banks 0]]
set bank_height [height_of [lindex $coefficient_banks 0]]
set bank_pair_channel [channel_for [expr {2 * [signal_pins [lindex $coefficient_banks 0]]}]]
set table_width [width_of [lindex $table_banks 0]]
set table_height [height_of [lindex $table_banks 0]]
set table_pair_channel [channel_for [expr {2 * [signal_pins [lindex $table_banks 0]]}]]
set queue_width [width_of $ingress_queue]
set queue_channel [channel_for [signal_pins $ingress_queue]]
set warm_width [width_of $warm_bank]
set warm_height [height_of $warm_bank]
set warm_channel [channel_for [signal_pins $warm_bank]]

# Between the bank row and the tables runs a corridor on M4 and M6 that takes the ingress and
# egress pins and the half of the table pair's wires that leave its channel to the south.
set horizontal_tracks [expr {0.5 * (1 / 0.048 + 1 / 0.064)}]
set corridor [expr {ceil(0.5 * 2 * [signal_pins [lindex $table_banks 0]] / $horizontal_tracks / 2.16) * 2.16}]

# core_clk enters the bank row between pairs 1 and 2
set clock_gap 6.48

# Macros that stand back to back keep two sites apart. Their obstructions fill M1 to M4 over
# the whole outline and count as wide metal, which needs 72 nm of spacing.
set macro_gap 0.108

puts [format "channels: bank pair %.2f, table pair %.2f, queue %.2f, warm start %.2f, corridor %.2f, clock gap %.2f um" \
    $bank_pair_channel $table_pair_channel $queue_channel $warm_channel $corridor $clock_gap]

# Macros sit on the site grid, and their y on the M4 pitch keeps their pins on M4 tracks.
# Only R0 and MY are used: MY turns the pin edge to the east without moving the pins off track.
# Each left edge is rounded to the side that keeps channels at least as wide as derived.
proc put {inst x y orientation rounding} {
    set step $::site_width
    set x [expr {$rounding eq "down" ? floor($x / $step + 1e-9) * $step : ceil($x / $step - 1e-9) * $step}]
    set y [snap_down $y 0.048]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
}

# south row, symmetric about the core's centre line
set centre [expr {($core_left + $core_right) / 2}]
set edge [expr {$centre - $clock_gap / 2}]
foreach pair {1 0} {
    lassign [put [lindex $state_banks $pair] [expr {$edge - $macro_gap - $bank_width}] $core_bottom R0 down] edge
    lassign [put [lindex $coefficient_banks $pair] [expr {$edge - $bank_pair_channel - $bank_width}] $core_bottom MY down] edge
}
set row_west $edge
set edge [expr {$centre + $clock_gap / 2}]
foreach pair {2 3} {
    lassign [put [lindex $coefficient_banks $pair] [expr {$edge + $macro_gap}] $core_bottom MY up] left edge
    lassign [put [lindex $state_banks $pair] [expr {$edge + $bank_pair_channel}] $core_bottom R0 up] left edge
}
set row_east $edge

# queues at the ends of the row, pins towards the banks
lassign [put $ingress_queue $core_left $core_bottom MY up] left ingress_pins
lassign [put $egress_queue [expr {$core_right - $queue_width}] $core_bottom R0 down] egress_pins
if {$ingress_pins + $queue_channel > $row_west || $row_east > $egress_pins - $queue_channel} {
    error "the bank row and the queue channels do not fit in a core [expr {$core_right - $core_left}] um wide"
}

# table pairs above the corridor
set table_bottom [expr {$core_bottom + $bank_height + $corridor}]
lassign [put [lindex $table_banks 0] $core_left $table_bottom MY up] left edge
put [lindex $table_banks 1] [expr {$edge + $table_pair_channel}] $table_bottom R0 up
lassign [put [lindex $table_banks 3] [expr {$core_right - $table_width}] $table_bottom R0 down] edge
lassign [put [lindex $table_banks 2] [expr {$edge - $table_pair_channel - $table_width}] $table_bottom MY down] east_tables
if {$table_bottom + $table_height > $core_top} {
    error "the tables end above the core"
}

# warm start against the top edge, back to the east tables, pins towards the lanes
lassign [put $warm_bank [expr {$east_tables - $macro_gap - $warm_width}] [expr {$core_top - $warm_height}] R0 down] warm_left

# rows stop short of every macro edge
set halo_x 1.08
set halo_y 0.54

# Channels keep half their area free of cells for the pins' wires.
set channel_density 50
proc channel {left right bottom top} {
    create_blockage -region [list $left $bottom $right $top] -max_density $::channel_density
}
proc right_of {inst} {
    expr {double([[$inst getBBox] xMax]) / [[ord::get_db_block] getDefUnits]}
}
proc left_of {inst} {
    expr {double([[$inst getBBox] xMin]) / [[ord::get_db_block] getDefUnits]}
}
foreach pair {0 1 2 3} {
    channel [right_of [lindex $coefficient_banks $pair]] [left_of [lindex $state_banks $pair]] $core_bottom [expr {$core_bottom + $bank_height}]
}
set queue_top [expr {$core_bottom + [height_of $ingress_queue]}]
channel $ingress_pins [expr {$ingress_pins + $queue_channel}] $core_bottom $queue_top
channel [expr {$egress_pins - $queue_channel}] $egress_pins $core_bottom $queue_top
set table_top [expr {$table_bottom + $table_height}]
channel [right_of [lindex $table_banks 0]] [left_of [lindex $table_banks 1]] $table_bottom $table_top
channel [right_of [lindex $table_banks 2]] [left_of [lindex $table_banks 3]] $table_bottom $table_top
channel [expr {$warm_left - $warm_channel}] $warm_left [expr {$core_top - $warm_height}] $core_top

# plan, for the pins and the checker
set plan [open $build_dir/floorplan_plan.tcl w]
puts $plan "# written by flow/macros.tcl"
foreach {name value} [list halo_x $halo_x halo_y $halo_y channel_density $channel_density \
        bank_pair_channel $bank_pair_channel table_pair_channel $table_pair_channel \
        queue_channel $queue_channel warm_channel $warm_channel corridor $corridor clock_gap $clock_gap \
        centre $centre table_bottom $table_bottom warm_left $warm_left] {
    puts $plan [list set plan($name) $value]
}
close $plan

save_checkpoint 2_2_macros
