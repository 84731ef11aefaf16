# Istres-ALIC flow constraints
#
# The functional mode with scan_en left free. Placement, clock tree and routing repair then also time the shift
# paths (scan_in to SI and QN to SI) at the functional period, so that they get hold repair at the fast corner.
# Sign-off reads the functional and shift modes, not this file.

source constraints/alic_func.sdc

# Free the scan enable
# Scan enable settles over dead cycles between shift and capture, and sign-off holds it constant in both modes,
# so its own paths are cut here. Only the shift data paths stay timed.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_reference 0 [get_ports scan_en]
set_false_path -from [get_ports scan_en]
