# gatesyn script: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES...
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/config.tcl
file mkdir $out_dir

set_thread_count $thread_count

# slow corner, all three flavours, macros last
foreach file [dict get $liberty slow] {
    read_liberty $file
}
set_dont_use $synthesis_dont_use
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs

# Registers stay one for one with the RTL, in its polarity, so that equivalence and scan
# insertion find every flop of the source under its own name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $design_top {*}$rtl_files
link_design $design_top

# The RTL's clock gates stay as instantiated, even where an enable is constant.
set clock_gates [get_cells -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
puts "clock gates kept: [llength $clock_gates]"

read_sdc -read_dir /opt/signoff $sdc_file

# The inner stages guide eqcheck from the RTL to the netlist and leave the netlist as it is.
synthesize -stages $out_dir/stages

write_netlist $out_dir/$design_top.v
write_register_record $out_dir/registers.tsv

# reports
report_results
report_design_area

# threshold flavours, by count of cells
set netlist [read [open $out_dir/$design_top.v]]
set counts {R 0 L 0 SL 0}
foreach {match tag} [regexp -all -inline -line {^\s*\S+_ASAP7_75t_(R|L|SL)\s} $netlist] {
    dict incr counts $tag
}
set total 0
foreach count [dict values $counts] {
    incr total $count
}
set slvt_share [expr {100.0 * [dict get $counts SL] / max($total, 1)}]
set flavours [open $out_dir/flavours.txt w]
foreach {tag count} $counts {
    puts $flavours [format "%-5s %7d %5.1f%%" [dict get $vt_names $tag] $count [expr {100.0 * $count / max($total, 1)}]]
}
close $flavours
puts [format "SLVT share %.1f%% of %d cells" $slvt_share $total]
if {$slvt_share > 32.0} {
    error "SLVT share [format %.1f $slvt_share]% is over the 32% cap"
}
