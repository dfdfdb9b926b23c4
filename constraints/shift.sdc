# wdf_engine, scan shift mode (times in ps, loads in fF)
set constraints_dir [file dirname [file normalize [info script]]]

# Both clocks shift at 100 MHz from one tester edge, so they are timed as one synchronous pair.
set shift_period 10000

# core_clk
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# apb_clk
create_clock -name apb_clk -period $shift_period [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# the reset ports drive both domains directly, past the synchronizers
set_case_analysis 1 [get_ports scan_mode]
# Resets stay released while the chains shift; they would otherwise reach the handshake
# outputs through the bypass, in and out within one period.
set_case_analysis 1 [get_ports {core_rst_n apb_rst_n}]

source [file join $constraints_dir environment.sdc]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# APB ports and the head of chain 0, apb_clk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[0]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# every other port, core_clk
set core_inputs [get_ports [lmap bit {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {string cat scan_in \[ $bit \]}]]
lappend core_inputs {*}[get_ports {in_valid in_data[*] in_frame out_ready}]
set core_outputs [get_ports {in_ready out_valid out_data[*] out_frame scan_out[*]}]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
