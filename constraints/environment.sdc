# Drivers, loads and derates of both modes

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register-file macros have a typical view only, so their arcs take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
