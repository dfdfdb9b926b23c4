# Hand-off views of the routed layout that hold at every corner: abstract and constraints, with
# the clock arrivals that the port budgets count from
source [file join [file dirname [info script]] session.tcl]
set view_dir $build_dir/views
file mkdir $view_dir

set_thread_count $thread_count
read_libraries
read_db $build_dir/final/$design_top.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# abstract: the layout's pins, obstructions over the signal layers
set pin_abstract $view_dir/$design_top.pins.lef
write_abstract_lef -bloat_occupied_layers $pin_abstract
set file [open $pin_abstract]
set text [read $file]
close $file
file delete $pin_abstract
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text obstructions]} {
    error "views: the abstract has no obstructions"
}

# Signal routing stops at M7, so M1 to M7 are closed over the whole die. M8 and M9 carry the
# supply only. M9 stays open, so that the chip's grid can land on the straps there, which are
# the pins, and the M8 straps are obstructed where they lie.
set obstructed_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_strap_layer M8
set die [$block getDieArea]
set outline "[um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
set lines [list "  OBS"]
foreach layer $obstructed_layers {
    lappend lines "    LAYER $layer ;" "     RECT  $outline ;"
}
lappend lines "    LAYER $supply_strap_layer ;"
set straps 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_strap_layer} continue
            lappend lines "     RECT  [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
            incr straps
        }
    }
}
if {$straps == 0} {
    error "views: no supply straps on $supply_strap_layer"
}
lappend lines "  END"
set abstract [open $view_dir/$design_top.lef w]
puts -nonewline $abstract [string range $text 0 [lindex $obstructions 0]]
puts $abstract [join $lines \n]
puts -nonewline $abstract [string range $text [expr {[lindex $obstructions 1] + 1}] end]
close $abstract

# Constraints of the function mode as the block was closed, drivers included. The file gives
# every value in ps and fF, with no variables, so any timer reads it.
set clock_tree_built 1
read_spef $view_dir/${design_top}_slow.spef
read_sdc $project_dir/constraints/func.sdc
set written $view_dir/$design_top.sdc.written
write_sdc -digits 4 $written
set file [open $written]
set text [read $file]
close $file
file delete $written

# The drivers leave their library unnamed, so that a timer at any corner takes its own BUFx4.
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set constraints [open $view_dir/$design_top.sdc w]
puts $constraints "set_units -time ps -capacitance fF"
puts -nonewline $constraints $text
close $constraints

# Clock arrivals, early and late, at every register and macro clock pin by corner, and for each
# clock the register nearest the mean arrival, from which the port budgets count
set arrivals [open $report_dir/views_clock_arrivals.tsv w]
puts $arrivals "corner\tclock\tearly_ps\tlate_ps\tpin"
set clock_pins [all_registers -clock_pins]
foreach corner {slow fast} {
    foreach pin $clock_pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        foreach {-> clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
            puts $arrivals "$corner\t$clock\t$early\t$late\t[get_full_name $pin]"
        }
    }
}
close $arrivals

set reference [open $report_dir/views_reference.tsv w]
puts $reference "corner\tclock\tmean_ps\tpin"
foreach clock {core_clk apb_clk} {
    set pin [get_full_name [lindex [at_mean_arrival $clock] end]]
    foreach corner {slow fast} {
        puts $reference "$corner\t$clock\t[format %.3f [mean_clock_arrival $clock $corner]]\t$pin"
    }
}
close $reference
