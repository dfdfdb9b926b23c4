# Timing model and parasitics of the routed layout at one corner
source [file join [file dirname [info script]] session.tcl]
set corner $::env(CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# One corner a session, since with both corners loaded the fast model can take the slow
# clock-to-output delays, which would hide hold misses at the top.
set_thread_count $thread_count
foreach file [dict get $liberty $corner] {
    read_liberty $file
}
read_db $build_dir/final/$design_top.odb

# The slow corner takes the maximum RC and the fast corner the minimum. ASAP7's rules hold one
# model, so both files come from the same extraction.
extract_wires views/${design_top}_$corner

# The constraints are the function mode's without set_driving_cell, since the model would count
# the clock port's driver into every arc.
set clock_tree_built 1
read_sdc $build_dir/view_constraints/func.sdc

# timing model
set model $view_dir/${design_top}_$corner.lib
write_timing_model -library_name ${design_top}_$corner $model

# The model's area is the sum of its cells. The chip places the whole outline, so the area is
# set to that of the die.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set die_area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set file [open $model]
set text [read $file]
close $file
set area_line "(cell \\(\"?$design_top\"?\\) \\{\\s*area : )\[0-9.\]+;"
if {![regsub $area_line $text "\\1$die_area;" text]} {
    error "views: no area in $model"
}
set file [open $model w]
puts -nonewline $file $text
close $file
