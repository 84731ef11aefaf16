# Istres-ALIC shared constraints

# Clock margins
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Board drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their own delays carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]

# Asynchronous resets
# Either reset may assert at any edge and is released through its own synchronizers, so each input is bounded by one core period and has no hold or removal check.
set_input_delay {*}$core_reference 0 [get_ports rst_n]
set_input_delay {*}$ring_reference 0 [get_ports ring_rst_n]
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Clock domain crossings
# Gray pointers and reset flags enter the other domain only at sync_2ff first stages, so each crossing is bounded by one core period and has no hold check.
set sync_inputs [get_pins u_control.*_sync.first_stage*/D]
set_max_delay 889 -ignore_clock_latency -from [get_clocks ring_clk] -to $sync_inputs
set_false_path -hold -from [get_clocks ring_clk] -to $sync_inputs
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to $sync_inputs
set_false_path -hold -from [get_clocks core_clk] -to $sync_inputs

# Command FIFO words
# A word is read no earlier than two core edges after its write pointer crossed, so its path to the core is bounded like the pointers.
set command_words [get_cells u_control.u_command_fifo.g_entry*.word*]
set_max_delay 889 -ignore_clock_latency -from $command_words -to [get_clocks core_clk]
set_false_path -hold -from $command_words -to [get_clocks core_clk]

# Response FIFO words
# A response word is read no earlier than two ring edges after its pointer crossed, so it is bounded the same way.
set response_words [get_cells u_control.u_response_fifo.g_entry*.word*]
set_max_delay 889 -ignore_clock_latency -from $response_words -to [get_clocks ring_clk]
set_false_path -hold -from $response_words -to [get_clocks ring_clk]
