# Final views of the routed layout: database, DEF and netlist, and the list that streaming reads
source [file join [file dirname [info script]] session.tcl]
load_checkpoint $::env(ROUTED_STAGE) no

set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/$design_top.odb
write_def $final_dir/$design_top.def

# The netlist leaves out the cells that have no logic.
write_verilog -remove_cells [concat $filler_masters [list $tap_master]] $final_dir/$design_top.v

# what flow/stream_gds.py reads, all paths absolute
set layout_files [open $final_dir/layout_files.txt w]
puts $layout_files "# written by flow/final.tcl"
puts $layout_files [list top $design_top]
puts $layout_files [list def [file normalize $final_dir/$design_top.def]]
puts $layout_files [list gds [file normalize $final_dir/$design_top.gds]]
puts $layout_files [list technology $layout_technology]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    puts $layout_files [list lef $lef]
}
foreach gds $cell_gds {
    puts $layout_files [list cells $gds]
}
puts $layout_files [list allow_empty $gds_allow_empty]
close $layout_files
