# Routed-database ECO, extraction

source $::env(SCRIPTS_DIR)/load.tcl
source flow/eco_common.tcl

# Extract the routed block without writing it back
set input [setting ALIC_ECO_INPUT 5_route]
load_design $input.odb $input.sdc
extract_spef before
puts "eco: extracted $input.odb into 5_4_eco_before.spef"
