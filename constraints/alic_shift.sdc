# Istres-ALIC scan shift mode

# Clocks
create_clock -name core_clk -period 5000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# Scan shift is on and the reset synchronizers are bypassed, so scan controls every reset.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/alic_common.sdc

# Reset pins in shift
# The tester holds both resets released while it shifts, so shift mode times the chains with them inactive.
# Functional mode times the resets.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# Core ports, 40% of the shift period
set core_inputs [get_ports -filter "direction == input" {fft_* eq_* map_* tim_*}]
set core_outputs [get_ports -filter "direction == output" {fft_* eq_* map_* tim_*}]
set_input_delay {*}$core_reference -max 2000 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 2000 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# Ring ports, 40% of the shift period
set_input_delay {*}$ring_reference -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring_reference -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_reference -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring_reference -min 0 [get_ports ring_out_*]

# Scan chains 0 to 6 on the core clock and 7 on the ring clock, at 40% of the shift period
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_reference -max 2000 $core_scan_in
set_input_delay {*}$core_reference -min 0 $core_scan_in
set_output_delay {*}$core_reference -max 2000 $core_scan_out
set_output_delay {*}$core_reference -min 0 $core_scan_out
set_input_delay {*}$ring_reference -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_reference -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_reference -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_reference -min 0 [get_ports {scan_out[7]}]
