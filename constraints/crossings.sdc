# Crossings between core_clk and apb_clk, function mode

# The APB bridge hands each transfer over by a toggle that passes a two-flop synchronizer, while
# address, data and direction stay held in registers that the synchronized toggle enables. The
# halves meet nowhere else, so every path from the other clock into a half ends at one of these.
# Bounding them by one core_clk period lets the held data settle before the toggle can be seen.
set crossing_bound $core_period
set core_half [get_pins {u_apb_bridge?u_core?*/D}]
set apb_half [get_pins {u_apb_bridge?u_slave?*/D}]

# apb_clk into the core half: request toggle, APB reset level and the held request
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to $core_half
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks apb_clk] -to $core_half

# core_clk into the APB half: acknowledge toggle, core reset level, held read data and error
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $apb_half
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to $apb_half

# The lockup latch after the apb_clk flops of scan chain 0 hands shift data to core_clk flops.
# It exists only once the chains are stitched, and it carries nothing while scan_en is low.
set lockup [get_cells -quiet {scan_lockup*}]
if {[llength $lockup]} {
    # shift data into the core_clk part of chain 0
    set_max_delay $crossing_bound -ignore_clock_latency -from $lockup
    # no hold relation between asynchronous clocks
    set_false_path -hold -from $lockup
}
