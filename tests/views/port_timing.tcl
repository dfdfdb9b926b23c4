# Port slack of the block's timing model at one corner, timed as the chip times a macro:
# sta -no_init -no_splash -exit tests/views/port_timing.tcl, with MODEL, WRAPPER, REFERENCE,
# CORNER and OUT set

foreach name {MODEL WRAPPER REFERENCE CORNER OUT} {
    if {![info exists ::env($name)]} {
        puts "port-timing: $name is not set"
        exit 1
    }
}
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow config.tcl]
read_liberty $::env(MODEL)
read_liberty [lsearch -inline [dict get $liberty $::env(CORNER)] *INVBUF_RVT*]
read_verilog $::env(WRAPPER)
link_design views_top
set_cmd_units -time ps -capacitance fF

# Every input sees a BUFx4 and every output 10 fF, the block's clock ports included. The 5% OCV
# derates cover the block's arcs too: its clock-to-output delays are nominal, while its setup
# and hold checks already hold the derated paths inside it and take no derate here.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# clocks
create_clock -name core_clk -period 952 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
foreach clock {core_clk apb_clk} {
    set_clock_uncertainty -setup 30 [get_clocks $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# The budgets count from the clock's arrival at a register near the mean, late for setup and
# early for hold. The reference table gives those arrivals for this corner.
set table [open $::env(REFERENCE)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line \t] corner clock early late
    if {$corner eq $::env(CORNER)} {
        set reference($clock) [list $early $late]
    }
}
close $table
foreach clock {core_clk apb_clk} {
    if {![info exists reference($clock)]} {
        puts "port-timing: $::env(REFERENCE) has no $clock at $::env(CORNER)"
        exit 1
    }
}

# budgets by interface: clock, inputs, outputs, budget in ps
set interfaces {
    core_clk {in_valid in_data[*] in_frame} in_ready 430
    core_clk out_ready {out_valid out_data[*] out_frame} 380
    apb_clk {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} {apb_prdata[*] apb_pready apb_pslverr} 5000
}
set period(core_clk) 952
set period(apb_clk) 10000
set ports {}
foreach {clock inputs outputs budget} $interfaces {
    lassign $reference($clock) early late
    set_input_delay -clock $clock -max [expr {$late + $budget}] [get_ports $inputs]
    set_input_delay -clock $clock -min $early [get_ports $inputs]
    set_output_delay -clock $clock -max [expr {$budget - $late}] [get_ports $outputs]
    set_output_delay -clock $clock -min [expr {-$early}] [get_ports $outputs]
    foreach port [get_ports [concat $inputs $outputs]] {
        dict set ports [get_full_name $port] [list $clock $budget]
    }
}

# Worst setup and hold slack of every budgeted port, with the delay inside the block that the
# check spans: the clock's arrival at the reference register for an input, and the data's
# arrival at the port for an output.
set out [open $::env(OUT) w]
puts $out "port\tdirection\tcheck\tslack_ps\tspan_ps"
foreach name [lsort [dict keys $ports]] {
    lassign [dict get $ports $name] clock budget
    lassign $reference($clock) early late
    set port [get_ports $name]
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {delay check} {max setup min hold} {
        set ends [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
        if {[llength $ends] == 0} {
            puts $out "$name\t$direction\t$check\tnone\tnone"
            continue
        }
        set slack [get_property [lindex $ends 0] slack]
        if {$direction eq "input"} {
            set span [expr {($early + $late) / 2}]
        } elseif {$check eq "setup"} {
            set span [expr {$period($clock) - 30 - ($budget - $late) - $slack}]
        } else {
            set span [expr {$slack + 8 + $early}]
        }
        puts $out [format "%s\t%s\t%s\t%.3f\t%.3f" $name $direction $check $slack $span]
    }
}
close $out
