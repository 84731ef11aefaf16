# Saturation change, next routing round
# Frees the nets of the routing check's markers on the routed block, so that the route step routes them again
# together. The route step holds every other net as special wiring, against which the router does not apply the
# end-of-line and corner spacing rules of the technology LEF, so a new wire can end too close to a held one.

source $::env(SCRIPTS_DIR)/load.tcl
source flow/eco_common.tcl

set results $::env(RESULTS_DIR)
load_design 5_4_eco_routed.odb 5_4_eco_edit.sdc
set block [ord::get_db_block]

# Read the marked nets, one name a line
set file [open $results/5_4_eco_check.txt]
set reroute {}
foreach name [split [string trim [read $file]] "\n"] {
  if {[$block findNet $name] ne "NULL"} {
    lappend reroute $name
  }
}
close $file
if {[llength $reroute] == 0} {
  puts "eco_reroute: FAIL no net of the markers is in the block"
  exit 1
}

# Free the marked nets and give them guides
global_route -start_incremental
foreach name $reroute {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set file [open $results/5_4_eco_edit.txt w]
puts $file [list reroute $reroute changed {}]
close $file
orfs_write_db $results/5_4_eco_edit.odb
puts "eco_reroute: [llength $reroute] nets to route again: $reroute"
