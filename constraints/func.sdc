# wdf_engine, function mode (times in ps, loads in fF)
set constraints_dir [file dirname [file normalize [info script]]]

# core_clk
set core_period 952
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# apb_clk, asynchronous to core_clk
set apb_period 10000
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan is off in this mode: chains and clock-gate test enables are held at their function values.
set_case_analysis 0 [get_ports scan_en]
# reset synchronizers drive their domains, not the reset ports
set_case_analysis 0 [get_ports scan_mode]

source [file join $constraints_dir environment.sdc]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# ingress, west edge
set ingress_inputs [get_ports {in_valid in_data[*] in_frame}]
set ingress_outputs [get_ports in_ready]
set_input_delay {*}$core_outside -max 430 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 430 $ingress_outputs
set_output_delay {*}$core_outside -min 0 $ingress_outputs

# egress, east edge
set egress_inputs [get_ports out_ready]
set egress_outputs [get_ports {out_valid out_data[*] out_frame}]
set_input_delay {*}$core_outside -max 380 $egress_inputs
set_input_delay {*}$core_outside -min 0 $egress_inputs
set_output_delay {*}$core_outside -max 380 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# APB, north edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan data ports carry nothing while scan_en is low and have no budget in this mode. A bound of
# one core_clk period keeps the chain ends timed; the shift mode holds them to their budget.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_max_delay $core_period -ignore_clock_latency -from $scan_inputs
set_max_delay $core_period -ignore_clock_latency -to $scan_outputs
# nothing shifts in this mode, so there is no hold relation at the scan ports
set_false_path -hold -from $scan_inputs
set_false_path -hold -to $scan_outputs

# Resets are asserted asynchronously and released through a synchronizer in each domain. The
# bound keeps the port's wire within one period of the domain whose synchronizer takes it.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_rst_n]
# removal is met by the synchronizers, not by the port
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

source [file join $constraints_dir crossings.sdc]
