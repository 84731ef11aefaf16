# Saturation change, clean-up round
# Frees one round's nets on the routed block and writes it as the route step's input again, so that the route step
# routes those nets alone with every other net held. The router does not always see corner spacing between a new
# wire and a held one, so sign-off's faults of that kind are listed in eco/saturated_reroute.txt by round.

source $::env(SCRIPTS_DIR)/load.tcl
source flow/eco_common.tcl

set results $::env(RESULTS_DIR)
load_design 5_4_eco_routed.odb 5_4_eco_edit.sdc
set block [ord::get_db_block]

# Check the round's nets
set reroute $::env(ALIC_ECO_REROUTE_NETS)
foreach name $reroute {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    puts "eco_reroute: FAIL $name is not a routed net of the block"
    exit 1
  }
}
if {[llength $reroute] == 0} {
  puts "eco_reroute: FAIL the round lists no net"
  exit 1
}

# Free the nets and give them guides
global_route -start_incremental
foreach name $reroute {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
global_route -end_incremental

set file [open $results/5_4_eco_edit.txt w]
puts $file [list reroute $reroute changed {}]
close $file
orfs_write_db $results/5_4_eco_edit.odb
puts "eco_reroute: [llength $reroute] nets to route again: $reroute"
