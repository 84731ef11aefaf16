# alic shift mode, written by flow/write_views_mode.tcl from constraints/alic_shift.sdc
###############################################################################
# Created by write_sdc
###############################################################################
current_design alic
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name core_clk -period 5000.0000 [get_ports {clk}]
set_clock_uncertainty -setup 27.0000 core_clk
set_clock_uncertainty -hold 8.0000 core_clk
set_propagated_clock [get_clocks {core_clk}]
create_clock -name ring_clk -period 5000.0000 [get_ports {ring_clk}]
set_clock_uncertainty -setup 27.0000 ring_clk
set_clock_uncertainty -hold 8.0000 ring_clk
set_propagated_clock [get_clocks {ring_clk}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_ready}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_ready}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_i[0]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_i[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_i[10]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_i[10]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_i[11]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_i[11]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_i[12]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_i[12]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_i[13]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_i[13]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_i[14]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_i[14]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_i[15]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_i[15]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_i[1]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_i[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_i[2]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_i[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_i[3]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_i[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_i[4]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_i[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_i[5]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_i[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_i[6]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_i[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_i[7]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_i[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_i[8]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_i[8]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_i[9]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_i[9]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_index[0]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_index[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_index[10]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_index[10]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_index[11]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_index[11]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_index[1]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_index[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_index[2]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_index[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_index[3]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_index[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_index[4]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_index[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_index[5]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_index[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_index[6]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_index[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_index[7]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_index[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_index[8]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_index[8]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_index[9]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_index[9]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_q[0]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_q[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_q[10]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_q[10]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_q[11]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_q[11]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_q[12]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_q[12]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_q[13]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_q[13]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_q[14]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_q[14]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_q[15]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_q[15]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_q[1]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_q[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_q[2]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_q[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_q[3]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_q[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_q[4]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_q[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_q[5]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_q[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_q[6]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_q[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_q[7]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_q[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_q[8]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_q[8]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_q[9]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_q[9]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_sos}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_sos}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_valid}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_valid}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_i[0]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_i[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_i[1]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_i[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_i[2]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_i[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_i[3]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_i[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_i[4]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_i[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_i[5]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_i[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_i[6]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_i[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_i[7]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_i[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_index[0]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_index[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_index[10]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_index[10]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_index[1]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_index[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_index[2]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_index[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_index[3]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_index[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_index[4]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_index[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_index[5]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_index[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_index[6]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_index[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_index[7]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_index[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_index[8]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_index[8]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_index[9]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_index[9]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_q[0]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_q[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_q[1]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_q[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_q[2]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_q[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_q[3]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_q[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_q[4]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_q[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_q[5]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_q[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_q[6]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_q[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_q[7]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_q[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_sos}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_sos}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_valid}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_valid}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[0]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[10]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[11]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[12]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[13]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[14]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[15]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[16]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[17]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[18]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[19]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[1]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[20]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[21]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[22]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[23]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[24]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[25]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[26]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[27]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[28]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[29]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[2]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[30]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[31]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[32]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[32]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[33]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[33]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[34]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[34]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[35]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[35]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[36]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[36]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[37]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[37]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[38]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[38]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[39]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[39]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[3]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[40]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[40]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[41]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[41]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[42]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[42]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[43]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[43]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[44]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[44]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[45]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[45]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[46]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[46]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[47]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[47]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[48]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[48]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[49]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[49]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[4]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[50]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[50]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[51]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[51]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[5]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[6]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[7]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[8]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[9]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_valid}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_in_valid}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {rst_n}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_valid}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_valid}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_word[0]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_word[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_word[10]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_word[10]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_word[11]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_word[11]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_word[12]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_word[12]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_word[13]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_word[13]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_word[14]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_word[14]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_word[15]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_word[15]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_word[1]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_word[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_word[2]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_word[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_word[3]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_word[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_word[4]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_word[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_word[5]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_word[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_word[6]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_word[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_word[7]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_word[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_word[8]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_word[8]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_word[9]}]
set_input_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_word[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_i[0]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_i[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_i[10]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_i[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_i[11]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_i[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_i[12]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_i[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_i[13]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_i[13]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_i[14]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_i[14]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_i[15]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_i[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_i[1]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_i[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_i[2]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_i[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_i[3]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_i[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_i[4]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_i[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_i[5]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_i[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_i[6]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_i[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_i[7]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_i[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_i[8]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_i[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_i[9]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_i[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_index[0]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_index[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_index[10]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_index[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_index[11]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_index[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_index[1]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_index[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_index[2]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_index[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_index[3]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_index[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_index[4]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_index[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_index[5]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_index[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_index[6]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_index[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_index[7]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_index[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_index[8]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_index[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_index[9]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_index[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_q[0]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_q[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_q[10]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_q[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_q[11]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_q[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_q[12]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_q[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_q[13]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_q[13]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_q[14]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_q[14]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_q[15]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_q[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_q[1]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_q[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_q[2]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_q[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_q[3]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_q[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_q[4]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_q[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_q[5]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_q[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_q[6]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_q[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_q[7]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_q[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_q[8]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_q[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_q[9]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_q[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_sos}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_sos}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_valid}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {eq_valid}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_ready}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {fft_ready}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_ready}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {map_ready}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[0]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[10]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[11]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[12]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[13]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[14]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[15]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[16]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[17]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[18]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[19]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[1]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[20]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[21]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[22]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[23]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[24]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[25]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[26]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[27]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[28]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[29]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[2]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[30]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[31]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[32]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[32]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[33]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[33]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[34]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[34]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[35]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[35]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[36]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[36]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[37]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[37]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[38]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[38]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[39]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[39]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[3]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[40]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[40]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[41]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[41]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[42]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[42]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[43]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[43]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[44]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[44]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[45]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[45]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[46]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[46]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[47]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[47]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[48]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[48]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[49]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[49]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[4]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[50]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[50]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[51]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[51]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[5]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[6]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[7]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[8]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[9]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_valid}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {ring_out_valid}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_ring_node.ring_out_data[13]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_ready}]
set_output_delay 2000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_core_registers.status_map_order$_SDFF_PP0_/CLK}] [get_ports {tim_ready}]
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_control.u_command_fifo.g_entry[0].word[0]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[10]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[11]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[12]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[13]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[14]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[15]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[16]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[17]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[18]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[19]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[1]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[20]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[21]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[22]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[23]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[24]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[25]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[26]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[27]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[28]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[29]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[2]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[30]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[31]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[32]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[33]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[34]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[35]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[36]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[37]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[38]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[39]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[3]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[40]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[41]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[42]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[43]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[44]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[4]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[5]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[6]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[7]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[8]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[9]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[0]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[10]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[11]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[12]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[13]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[14]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[15]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[16]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[17]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[18]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[19]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[1]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[20]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[21]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[22]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[23]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[24]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[25]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[26]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[27]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[28]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[29]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[2]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[30]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[31]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[32]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[33]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[34]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[35]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[36]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[37]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[38]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[39]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[3]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[40]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[41]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[42]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[43]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[44]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[4]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[5]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[6]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[7]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[8]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[9]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[0]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[10]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[11]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[12]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[13]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[14]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[15]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[16]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[17]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[18]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[19]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[1]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[20]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[21]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[22]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[23]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[24]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[25]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[26]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[27]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[28]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[29]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[2]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[30]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[31]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[32]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[33]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[34]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[35]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[36]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[37]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[38]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[39]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[3]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[40]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[41]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[42]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[43]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[44]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[4]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[5]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[6]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[7]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[8]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[9]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[0]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[10]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[11]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[12]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[13]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[14]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[15]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[16]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[17]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[18]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[19]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[1]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[20]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[21]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[22]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[23]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[24]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[25]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[26]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[27]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[28]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[29]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[2]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[30]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[31]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[32]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[33]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[34]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[35]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[36]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[37]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[38]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[39]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[3]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[40]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[41]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[42]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[43]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[44]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[4]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[5]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[6]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[7]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[8]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[9]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[0]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[10]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[11]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[12]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[13]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[14]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[15]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[16]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[17]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[18]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[19]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[1]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[20]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[21]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[22]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[23]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[24]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[25]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[26]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[27]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[28]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[29]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[2]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[30]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[31]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[32]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[33]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[34]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[35]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[36]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[37]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[38]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[39]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[3]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[40]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[41]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[42]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[43]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[44]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[4]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[5]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[6]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[7]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[8]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[9]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[0]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[10]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[11]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[12]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[13]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[14]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[15]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[16]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[17]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[18]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[19]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[1]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[20]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[21]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[22]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[23]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[24]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[25]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[26]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[27]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[28]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[29]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[2]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[30]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[31]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[32]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[33]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[34]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[35]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[36]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[37]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[38]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[39]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[3]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[40]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[41]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[42]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[43]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[44]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[4]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[5]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[6]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[7]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[8]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[9]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[0]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[10]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[11]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[12]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[13]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[14]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[15]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[16]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[17]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[18]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[19]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[1]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[20]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[21]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[22]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[23]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[24]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[25]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[26]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[27]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[28]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[29]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[2]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[30]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[31]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[32]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[33]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[34]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[35]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[36]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[37]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[38]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[39]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[3]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[40]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[41]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[42]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[43]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[44]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[4]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[5]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[6]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[7]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[8]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[9]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[0]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[10]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[11]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[12]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[13]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[14]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[15]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[16]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[17]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[18]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[19]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[1]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[20]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[21]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[22]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[23]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[24]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[25]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[26]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[27]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[28]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[29]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[2]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[30]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[31]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[32]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[33]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[34]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[35]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[36]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[37]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[38]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[39]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[3]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[40]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[41]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[42]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[43]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[44]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[4]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[5]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[6]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[7]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[8]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[9]$_DFF_P_}]]\
    -to [get_clocks {core_clk}] 889.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_control.u_response_fifo.g_entry[0].word[0]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[10]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[11]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[12]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[13]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[14]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[15]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[16]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[17]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[18]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[19]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[1]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[20]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[21]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[22]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[23]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[24]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[25]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[26]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[27]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[28]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[29]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[2]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[30]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[31]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[32]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[33]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[34]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[35]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[36]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[37]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[38]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[39]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[3]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[40]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[41]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[42]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[43]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[44]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[4]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[5]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[6]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[7]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[8]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[9]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[0]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[10]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[11]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[12]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[13]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[14]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[15]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[16]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[17]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[18]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[19]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[1]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[20]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[21]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[22]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[23]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[24]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[25]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[26]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[27]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[28]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[29]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[2]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[30]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[31]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[32]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[33]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[34]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[35]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[36]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[37]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[38]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[39]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[3]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[40]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[41]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[42]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[43]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[44]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[4]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[5]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[6]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[7]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[8]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[9]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[0]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[10]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[11]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[12]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[13]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[14]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[15]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[16]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[17]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[18]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[19]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[1]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[20]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[21]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[22]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[23]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[24]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[25]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[26]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[27]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[28]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[29]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[2]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[30]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[31]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[32]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[33]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[34]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[35]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[36]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[37]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[38]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[39]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[3]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[40]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[41]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[42]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[43]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[44]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[4]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[5]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[6]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[7]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[8]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[9]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[0]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[10]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[11]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[12]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[13]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[14]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[15]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[16]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[17]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[18]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[19]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[1]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[20]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[21]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[22]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[23]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[24]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[25]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[26]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[27]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[28]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[29]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[2]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[30]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[31]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[32]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[33]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[34]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[35]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[36]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[37]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[38]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[39]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[3]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[40]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[41]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[42]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[43]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[44]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[4]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[5]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[6]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[7]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[8]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[9]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[0]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[10]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[11]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[12]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[13]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[14]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[15]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[16]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[17]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[18]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[19]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[1]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[20]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[21]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[22]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[23]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[24]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[25]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[26]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[27]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[28]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[29]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[2]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[30]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[31]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[32]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[33]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[34]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[35]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[36]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[37]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[38]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[39]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[3]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[40]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[41]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[42]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[43]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[44]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[4]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[5]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[6]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[7]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[8]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[9]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[0]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[10]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[11]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[12]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[13]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[14]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[15]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[16]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[17]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[18]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[19]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[1]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[20]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[21]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[22]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[23]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[24]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[25]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[26]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[27]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[28]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[29]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[2]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[30]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[31]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[32]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[33]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[34]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[35]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[36]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[37]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[38]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[39]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[3]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[40]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[41]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[42]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[43]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[44]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[4]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[5]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[6]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[7]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[8]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[9]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[0]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[10]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[11]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[12]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[13]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[14]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[15]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[16]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[17]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[18]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[19]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[1]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[20]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[21]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[22]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[23]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[24]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[25]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[26]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[27]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[28]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[29]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[2]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[30]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[31]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[32]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[33]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[34]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[35]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[36]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[37]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[38]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[39]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[3]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[40]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[41]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[42]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[43]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[44]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[4]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[5]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[6]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[7]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[8]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[9]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[0]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[10]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[11]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[12]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[13]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[14]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[15]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[16]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[17]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[18]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[19]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[1]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[20]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[21]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[22]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[23]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[24]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[25]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[26]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[27]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[28]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[29]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[2]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[30]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[31]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[32]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[33]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[34]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[35]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[36]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[37]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[38]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[39]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[3]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[40]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[41]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[42]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[43]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[44]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[4]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[5]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[6]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[7]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[8]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[9]$_DFF_P_}]]\
    -to [get_clocks {ring_clk}] 889.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {core_clk}]\
    -to [list [get_pins {u_control.u_command_fifo.u_read_gray_sync.first_stage[0]$_DFF_P_/D}]\
           [get_pins {u_control.u_command_fifo.u_read_gray_sync.first_stage[1]$_DFF_P_/D}]\
           [get_pins {u_control.u_command_fifo.u_read_gray_sync.first_stage[2]$_DFF_P_/D}]\
           [get_pins {u_control.u_command_fifo.u_read_gray_sync.first_stage[3]$_DFF_P_/D}]\
           [get_pins {u_control.u_command_fifo.u_write_gray_sync.first_stage[0]$_DFF_P_/D}]\
           [get_pins {u_control.u_command_fifo.u_write_gray_sync.first_stage[1]$_DFF_P_/D}]\
           [get_pins {u_control.u_command_fifo.u_write_gray_sync.first_stage[2]$_DFF_P_/D}]\
           [get_pins {u_control.u_command_fifo.u_write_gray_sync.first_stage[3]$_DFF_P_/D}]\
           [get_pins {u_control.u_reset_control.u_core_side_sync.first_stage[0]$_DFF_P_/D}]\
           [get_pins {u_control.u_reset_control.u_core_side_sync.first_stage[1]$_DFF_P_/D}]\
           [get_pins {u_control.u_reset_control.u_ring_side_sync.first_stage[0]$_DFF_P_/D}]\
           [get_pins {u_control.u_reset_control.u_ring_side_sync.first_stage[1]$_DFF_P_/D}]\
           [get_pins {u_control.u_reset_control.u_running_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_control.u_response_fifo.u_read_gray_sync.first_stage[0]$_DFF_P_/D}]\
           [get_pins {u_control.u_response_fifo.u_read_gray_sync.first_stage[1]$_DFF_P_/D}]\
           [get_pins {u_control.u_response_fifo.u_read_gray_sync.first_stage[2]$_DFF_P_/D}]\
           [get_pins {u_control.u_response_fifo.u_read_gray_sync.first_stage[3]$_DFF_P_/D}]\
           [get_pins {u_control.u_response_fifo.u_write_gray_sync.first_stage[0]$_DFF_P_/D}]\
           [get_pins {u_control.u_response_fifo.u_write_gray_sync.first_stage[1]$_DFF_P_/D}]\
           [get_pins {u_control.u_response_fifo.u_write_gray_sync.first_stage[2]$_DFF_P_/D}]\
           [get_pins {u_control.u_response_fifo.u_write_gray_sync.first_stage[3]$_DFF_P_/D}]] 889.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {ring_clk}]\
    -to [list [get_pins {u_control.u_command_fifo.u_read_gray_sync.first_stage[0]$_DFF_P_/D}]\
           [get_pins {u_control.u_command_fifo.u_read_gray_sync.first_stage[1]$_DFF_P_/D}]\
           [get_pins {u_control.u_command_fifo.u_read_gray_sync.first_stage[2]$_DFF_P_/D}]\
           [get_pins {u_control.u_command_fifo.u_read_gray_sync.first_stage[3]$_DFF_P_/D}]\
           [get_pins {u_control.u_command_fifo.u_write_gray_sync.first_stage[0]$_DFF_P_/D}]\
           [get_pins {u_control.u_command_fifo.u_write_gray_sync.first_stage[1]$_DFF_P_/D}]\
           [get_pins {u_control.u_command_fifo.u_write_gray_sync.first_stage[2]$_DFF_P_/D}]\
           [get_pins {u_control.u_command_fifo.u_write_gray_sync.first_stage[3]$_DFF_P_/D}]\
           [get_pins {u_control.u_reset_control.u_core_side_sync.first_stage[0]$_DFF_P_/D}]\
           [get_pins {u_control.u_reset_control.u_core_side_sync.first_stage[1]$_DFF_P_/D}]\
           [get_pins {u_control.u_reset_control.u_ring_side_sync.first_stage[0]$_DFF_P_/D}]\
           [get_pins {u_control.u_reset_control.u_ring_side_sync.first_stage[1]$_DFF_P_/D}]\
           [get_pins {u_control.u_reset_control.u_running_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_control.u_response_fifo.u_read_gray_sync.first_stage[0]$_DFF_P_/D}]\
           [get_pins {u_control.u_response_fifo.u_read_gray_sync.first_stage[1]$_DFF_P_/D}]\
           [get_pins {u_control.u_response_fifo.u_read_gray_sync.first_stage[2]$_DFF_P_/D}]\
           [get_pins {u_control.u_response_fifo.u_read_gray_sync.first_stage[3]$_DFF_P_/D}]\
           [get_pins {u_control.u_response_fifo.u_write_gray_sync.first_stage[0]$_DFF_P_/D}]\
           [get_pins {u_control.u_response_fifo.u_write_gray_sync.first_stage[1]$_DFF_P_/D}]\
           [get_pins {u_control.u_response_fifo.u_write_gray_sync.first_stage[2]$_DFF_P_/D}]\
           [get_pins {u_control.u_response_fifo.u_write_gray_sync.first_stage[3]$_DFF_P_/D}]] 889.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {ring_rst_n}]\
           [get_ports {rst_n}]] 889.0000
set_false_path -hold\
    -from [list [get_cells {u_control.u_command_fifo.g_entry[0].word[0]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[10]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[11]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[12]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[13]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[14]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[15]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[16]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[17]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[18]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[19]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[1]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[20]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[21]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[22]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[23]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[24]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[25]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[26]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[27]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[28]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[29]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[2]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[30]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[31]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[32]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[33]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[34]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[35]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[36]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[37]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[38]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[39]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[3]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[40]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[41]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[42]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[43]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[44]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[4]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[5]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[6]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[7]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[8]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[0].word[9]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[0]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[10]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[11]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[12]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[13]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[14]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[15]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[16]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[17]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[18]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[19]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[1]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[20]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[21]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[22]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[23]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[24]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[25]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[26]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[27]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[28]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[29]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[2]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[30]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[31]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[32]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[33]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[34]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[35]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[36]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[37]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[38]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[39]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[3]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[40]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[41]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[42]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[43]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[44]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[4]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[5]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[6]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[7]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[8]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[1].word[9]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[0]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[10]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[11]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[12]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[13]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[14]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[15]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[16]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[17]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[18]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[19]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[1]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[20]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[21]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[22]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[23]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[24]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[25]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[26]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[27]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[28]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[29]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[2]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[30]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[31]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[32]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[33]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[34]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[35]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[36]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[37]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[38]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[39]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[3]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[40]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[41]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[42]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[43]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[44]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[4]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[5]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[6]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[7]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[8]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[2].word[9]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[0]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[10]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[11]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[12]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[13]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[14]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[15]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[16]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[17]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[18]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[19]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[1]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[20]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[21]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[22]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[23]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[24]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[25]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[26]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[27]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[28]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[29]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[2]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[30]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[31]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[32]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[33]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[34]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[35]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[36]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[37]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[38]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[39]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[3]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[40]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[41]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[42]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[43]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[44]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[4]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[5]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[6]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[7]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[8]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[3].word[9]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[0]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[10]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[11]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[12]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[13]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[14]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[15]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[16]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[17]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[18]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[19]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[1]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[20]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[21]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[22]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[23]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[24]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[25]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[26]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[27]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[28]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[29]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[2]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[30]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[31]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[32]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[33]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[34]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[35]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[36]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[37]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[38]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[39]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[3]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[40]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[41]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[42]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[43]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[44]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[4]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[5]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[6]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[7]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[8]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[4].word[9]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[0]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[10]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[11]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[12]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[13]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[14]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[15]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[16]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[17]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[18]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[19]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[1]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[20]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[21]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[22]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[23]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[24]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[25]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[26]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[27]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[28]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[29]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[2]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[30]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[31]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[32]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[33]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[34]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[35]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[36]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[37]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[38]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[39]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[3]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[40]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[41]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[42]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[43]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[44]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[4]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[5]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[6]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[7]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[8]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[5].word[9]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[0]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[10]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[11]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[12]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[13]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[14]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[15]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[16]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[17]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[18]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[19]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[1]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[20]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[21]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[22]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[23]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[24]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[25]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[26]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[27]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[28]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[29]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[2]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[30]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[31]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[32]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[33]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[34]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[35]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[36]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[37]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[38]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[39]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[3]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[40]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[41]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[42]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[43]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[44]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[4]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[5]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[6]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[7]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[8]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[6].word[9]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[0]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[10]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[11]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[12]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[13]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[14]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[15]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[16]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[17]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[18]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[19]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[1]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[20]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[21]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[22]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[23]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[24]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[25]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[26]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[27]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[28]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[29]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[2]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[30]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[31]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[32]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[33]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[34]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[35]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[36]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[37]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[38]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[39]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[3]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[40]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[41]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[42]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[43]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[44]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[4]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[5]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[6]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[7]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[8]$_DFF_P_}]\
           [get_cells {u_control.u_command_fifo.g_entry[7].word[9]$_DFF_P_}]]\
    -to [get_clocks {core_clk}]
set_false_path -hold\
    -from [list [get_cells {u_control.u_response_fifo.g_entry[0].word[0]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[10]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[11]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[12]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[13]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[14]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[15]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[16]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[17]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[18]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[19]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[1]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[20]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[21]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[22]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[23]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[24]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[25]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[26]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[27]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[28]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[29]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[2]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[30]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[31]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[32]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[33]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[34]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[35]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[36]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[37]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[38]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[39]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[3]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[40]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[41]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[42]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[43]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[44]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[4]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[5]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[6]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[7]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[8]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[0].word[9]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[0]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[10]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[11]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[12]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[13]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[14]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[15]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[16]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[17]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[18]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[19]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[1]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[20]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[21]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[22]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[23]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[24]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[25]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[26]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[27]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[28]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[29]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[2]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[30]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[31]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[32]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[33]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[34]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[35]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[36]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[37]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[38]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[39]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[3]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[40]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[41]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[42]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[43]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[44]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[4]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[5]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[6]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[7]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[8]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[1].word[9]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[0]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[10]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[11]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[12]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[13]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[14]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[15]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[16]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[17]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[18]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[19]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[1]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[20]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[21]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[22]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[23]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[24]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[25]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[26]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[27]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[28]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[29]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[2]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[30]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[31]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[32]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[33]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[34]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[35]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[36]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[37]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[38]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[39]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[3]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[40]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[41]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[42]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[43]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[44]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[4]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[5]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[6]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[7]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[8]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[2].word[9]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[0]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[10]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[11]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[12]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[13]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[14]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[15]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[16]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[17]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[18]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[19]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[1]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[20]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[21]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[22]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[23]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[24]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[25]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[26]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[27]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[28]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[29]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[2]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[30]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[31]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[32]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[33]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[34]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[35]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[36]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[37]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[38]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[39]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[3]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[40]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[41]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[42]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[43]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[44]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[4]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[5]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[6]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[7]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[8]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[3].word[9]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[0]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[10]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[11]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[12]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[13]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[14]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[15]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[16]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[17]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[18]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[19]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[1]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[20]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[21]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[22]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[23]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[24]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[25]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[26]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[27]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[28]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[29]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[2]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[30]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[31]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[32]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[33]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[34]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[35]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[36]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[37]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[38]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[39]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[3]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[40]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[41]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[42]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[43]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[44]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[4]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[5]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[6]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[7]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[8]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[4].word[9]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[0]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[10]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[11]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[12]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[13]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[14]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[15]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[16]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[17]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[18]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[19]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[1]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[20]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[21]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[22]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[23]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[24]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[25]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[26]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[27]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[28]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[29]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[2]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[30]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[31]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[32]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[33]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[34]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[35]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[36]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[37]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[38]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[39]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[3]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[40]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[41]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[42]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[43]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[44]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[4]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[5]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[6]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[7]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[8]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[5].word[9]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[0]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[10]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[11]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[12]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[13]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[14]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[15]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[16]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[17]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[18]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[19]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[1]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[20]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[21]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[22]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[23]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[24]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[25]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[26]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[27]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[28]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[29]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[2]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[30]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[31]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[32]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[33]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[34]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[35]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[36]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[37]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[38]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[39]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[3]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[40]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[41]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[42]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[43]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[44]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[4]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[5]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[6]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[7]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[8]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[6].word[9]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[0]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[10]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[11]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[12]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[13]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[14]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[15]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[16]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[17]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[18]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[19]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[1]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[20]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[21]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[22]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[23]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[24]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[25]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[26]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[27]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[28]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[29]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[2]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[30]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[31]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[32]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[33]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[34]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[35]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[36]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[37]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[38]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[39]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[3]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[40]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[41]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[42]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[43]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[44]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[4]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[5]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[6]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[7]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[8]$_DFF_P_}]\
           [get_cells {u_control.u_response_fifo.g_entry[7].word[9]$_DFF_P_}]]\
    -to [get_clocks {ring_clk}]
set_false_path -hold\
    -from [list [get_clocks {core_clk}]\
           [get_clocks {ring_clk}]]\
    -to [list [get_pins {u_control.u_command_fifo.u_read_gray_sync.first_stage[0]$_DFF_P_/D}]\
           [get_pins {u_control.u_command_fifo.u_read_gray_sync.first_stage[1]$_DFF_P_/D}]\
           [get_pins {u_control.u_command_fifo.u_read_gray_sync.first_stage[2]$_DFF_P_/D}]\
           [get_pins {u_control.u_command_fifo.u_read_gray_sync.first_stage[3]$_DFF_P_/D}]\
           [get_pins {u_control.u_command_fifo.u_write_gray_sync.first_stage[0]$_DFF_P_/D}]\
           [get_pins {u_control.u_command_fifo.u_write_gray_sync.first_stage[1]$_DFF_P_/D}]\
           [get_pins {u_control.u_command_fifo.u_write_gray_sync.first_stage[2]$_DFF_P_/D}]\
           [get_pins {u_control.u_command_fifo.u_write_gray_sync.first_stage[3]$_DFF_P_/D}]\
           [get_pins {u_control.u_reset_control.u_core_side_sync.first_stage[0]$_DFF_P_/D}]\
           [get_pins {u_control.u_reset_control.u_core_side_sync.first_stage[1]$_DFF_P_/D}]\
           [get_pins {u_control.u_reset_control.u_ring_side_sync.first_stage[0]$_DFF_P_/D}]\
           [get_pins {u_control.u_reset_control.u_ring_side_sync.first_stage[1]$_DFF_P_/D}]\
           [get_pins {u_control.u_reset_control.u_running_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_control.u_response_fifo.u_read_gray_sync.first_stage[0]$_DFF_P_/D}]\
           [get_pins {u_control.u_response_fifo.u_read_gray_sync.first_stage[1]$_DFF_P_/D}]\
           [get_pins {u_control.u_response_fifo.u_read_gray_sync.first_stage[2]$_DFF_P_/D}]\
           [get_pins {u_control.u_response_fifo.u_read_gray_sync.first_stage[3]$_DFF_P_/D}]\
           [get_pins {u_control.u_response_fifo.u_write_gray_sync.first_stage[0]$_DFF_P_/D}]\
           [get_pins {u_control.u_response_fifo.u_write_gray_sync.first_stage[1]$_DFF_P_/D}]\
           [get_pins {u_control.u_response_fifo.u_write_gray_sync.first_stage[2]$_DFF_P_/D}]\
           [get_pins {u_control.u_response_fifo.u_write_gray_sync.first_stage[3]$_DFF_P_/D}]]
set_false_path -hold\
    -from [list [get_ports {ring_rst_n}]\
           [get_ports {rst_n}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 2.0000 [get_ports {eq_sos}]
set_load -pin_load 2.0000 [get_ports {eq_valid}]
set_load -pin_load 2.0000 [get_ports {fft_ready}]
set_load -pin_load 2.0000 [get_ports {map_ready}]
set_load -pin_load 2.0000 [get_ports {ring_out_valid}]
set_load -pin_load 2.0000 [get_ports {tim_ready}]
set_load -pin_load 2.0000 [get_ports {eq_i[15]}]
set_load -pin_load 2.0000 [get_ports {eq_i[14]}]
set_load -pin_load 2.0000 [get_ports {eq_i[13]}]
set_load -pin_load 2.0000 [get_ports {eq_i[12]}]
set_load -pin_load 2.0000 [get_ports {eq_i[11]}]
set_load -pin_load 2.0000 [get_ports {eq_i[10]}]
set_load -pin_load 2.0000 [get_ports {eq_i[9]}]
set_load -pin_load 2.0000 [get_ports {eq_i[8]}]
set_load -pin_load 2.0000 [get_ports {eq_i[7]}]
set_load -pin_load 2.0000 [get_ports {eq_i[6]}]
set_load -pin_load 2.0000 [get_ports {eq_i[5]}]
set_load -pin_load 2.0000 [get_ports {eq_i[4]}]
set_load -pin_load 2.0000 [get_ports {eq_i[3]}]
set_load -pin_load 2.0000 [get_ports {eq_i[2]}]
set_load -pin_load 2.0000 [get_ports {eq_i[1]}]
set_load -pin_load 2.0000 [get_ports {eq_i[0]}]
set_load -pin_load 2.0000 [get_ports {eq_index[11]}]
set_load -pin_load 2.0000 [get_ports {eq_index[10]}]
set_load -pin_load 2.0000 [get_ports {eq_index[9]}]
set_load -pin_load 2.0000 [get_ports {eq_index[8]}]
set_load -pin_load 2.0000 [get_ports {eq_index[7]}]
set_load -pin_load 2.0000 [get_ports {eq_index[6]}]
set_load -pin_load 2.0000 [get_ports {eq_index[5]}]
set_load -pin_load 2.0000 [get_ports {eq_index[4]}]
set_load -pin_load 2.0000 [get_ports {eq_index[3]}]
set_load -pin_load 2.0000 [get_ports {eq_index[2]}]
set_load -pin_load 2.0000 [get_ports {eq_index[1]}]
set_load -pin_load 2.0000 [get_ports {eq_index[0]}]
set_load -pin_load 2.0000 [get_ports {eq_q[15]}]
set_load -pin_load 2.0000 [get_ports {eq_q[14]}]
set_load -pin_load 2.0000 [get_ports {eq_q[13]}]
set_load -pin_load 2.0000 [get_ports {eq_q[12]}]
set_load -pin_load 2.0000 [get_ports {eq_q[11]}]
set_load -pin_load 2.0000 [get_ports {eq_q[10]}]
set_load -pin_load 2.0000 [get_ports {eq_q[9]}]
set_load -pin_load 2.0000 [get_ports {eq_q[8]}]
set_load -pin_load 2.0000 [get_ports {eq_q[7]}]
set_load -pin_load 2.0000 [get_ports {eq_q[6]}]
set_load -pin_load 2.0000 [get_ports {eq_q[5]}]
set_load -pin_load 2.0000 [get_ports {eq_q[4]}]
set_load -pin_load 2.0000 [get_ports {eq_q[3]}]
set_load -pin_load 2.0000 [get_ports {eq_q[2]}]
set_load -pin_load 2.0000 [get_ports {eq_q[1]}]
set_load -pin_load 2.0000 [get_ports {eq_q[0]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[51]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[50]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[49]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[48]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[47]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[46]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[45]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[44]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[43]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[42]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[41]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[40]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[39]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[38]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[37]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[36]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[35]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[34]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[33]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[32]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[31]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[30]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[29]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[28]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[27]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[26]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[25]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[24]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[23]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[22]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[21]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[20]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[19]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[18]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[17]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[16]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[15]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[14]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[13]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[12]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[11]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[10]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[9]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[8]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[7]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[6]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[5]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[4]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[3]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[2]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[1]}]
set_load -pin_load 2.0000 [get_ports {ring_out_data[0]}]
set_load -pin_load 2.0000 [get_ports {scan_out[7]}]
set_load -pin_load 2.0000 [get_ports {scan_out[6]}]
set_load -pin_load 2.0000 [get_ports {scan_out[5]}]
set_load -pin_load 2.0000 [get_ports {scan_out[4]}]
set_load -pin_load 2.0000 [get_ports {scan_out[3]}]
set_load -pin_load 2.0000 [get_ports {scan_out[2]}]
set_load -pin_load 2.0000 [get_ports {scan_out[1]}]
set_load -pin_load 2.0000 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {eq_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_sos}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_valid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {map_sos}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {map_valid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_valid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_rst_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tim_valid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_i[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_i[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_i[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_i[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_i[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_i[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_i[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_i[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_i[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_i[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_i[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_i[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_i[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_i[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_i[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_i[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_index[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_index[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_index[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_index[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_index[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_index[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_index[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_index[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_index[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_index[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_index[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_index[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_q[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_q[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_q[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_q[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_q[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_q[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_q[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_q[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_q[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_q[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_q[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_q[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_q[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_q[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_q[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fft_q[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {map_i[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {map_i[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {map_i[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {map_i[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {map_i[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {map_i[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {map_i[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {map_i[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {map_index[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {map_index[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {map_index[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {map_index[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {map_index[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {map_index[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {map_index[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {map_index[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {map_index[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {map_index[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {map_index[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {map_q[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {map_q[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {map_q[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {map_q[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {map_q[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {map_q[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {map_q[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {map_q[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[51]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[50]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[49]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[48]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[47]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[46]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[45]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[44]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[43]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[42]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[41]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[40]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[39]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[38]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[37]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[36]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[35]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[34]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[33]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[32]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[31]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[30]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[29]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[28]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[27]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[26]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[25]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[24]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[23]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[22]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[21]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[20]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[19]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[18]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[17]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[16]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tim_word[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tim_word[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tim_word[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tim_word[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tim_word[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tim_word[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tim_word[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tim_word[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tim_word[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tim_word[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tim_word[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tim_word[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tim_word[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tim_word[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tim_word[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tim_word[0]}]
set_case_analysis 1 [get_ports {ring_rst_n}]
set_case_analysis 1 [get_ports {rst_n}]
set_case_analysis 1 [get_ports {scan_en}]
set_case_analysis 1 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
###############################################################################
# Design Rules
###############################################################################
