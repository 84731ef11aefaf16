# Saturation change, routing
# Runs the flow's ECO route step as it is and keeps its database from before the step's own extraction. The
# extractor orders every net's wire into long paths before the step writes its result. That drops the router's
# patch rectangles, which gave 15,613 Min_Area faults on M2 at sign-off, and leaves short path ends that KLayout's
# DEF reader joins, which lost five wires from the GDS.

set ::routed_saved 0

# Save the routed, filled and connected block once, where the step checks its placement
proc save_routed {args} {
  if {$::routed_saved} {
    return
  }
  set ::routed_saved 1
  write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
  puts "eco_route_saturated: wrote 5_4_eco_routed.odb ahead of the extraction"
}

trace add execution check_placement enter save_routed
source flow/eco_route.tcl

if {!$::routed_saved} {
  puts "eco_route_saturated: FAIL the route step ended without reaching its placement check"
  exit 1
}
