# Saturation change, routing
# Runs the flow's ECO route step (flow/eco_route.tcl) as it is, with two changes made from here through execution
# traces, so that the flow itself stays as released.
#
# The step holds every other net as special wiring, copied from its regular wire with OpenDB's path iterator, and
# that iterator leaves out the router's patch rectangles. The router then saw the held wires without their patches
# and laid new wires within end-of-line and corner spacing of them, which gave 23 faults at sign-off in run 28.
# Each held net's patches are added to its special wiring here, from the wire's own encoding.
#
# The routed, filled and connected database is saved where the step checks its placement, before the step's own
# extraction. The extractor orders every net's wire into long paths before the step writes its result. That drops
# the router's patch rectangles, which gave 15,613 Min_Area faults on M2 at sign-off, and leaves short path ends
# that KLayout's DEF reader joins, which lost five wires from the GDS (run 27).

set ::routed_saved 0

# Add the patch rectangles of each held net's wire to its special wiring
proc add_patches {command code held args} {
  if {$code != 0} {
    return
  }
  set decoder [odb::dbWireDecoder]
  set patches 0
  set nets 0
  foreach entry $held {
    lassign $entry net guides wire
    set swires [$net getSWires]
    if {[llength $swires] != 1} {
      puts "eco_route_saturated: FAIL held net [$net getName] has [llength $swires] special wires"
      exit 1
    }
    set swire [lindex $swires 0]
    set x 0
    set y 0
    set found 0
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
      } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        # The decoder's getRect takes output arguments that Tcl can't pass, so the offsets come from the encoding
        set index [$decoder getJunctionId]
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x0 y0 x1 y1
        set direction [expr {abs($x1 - $x0) >= abs($y1 - $y0) ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
        odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + min($x0, $x1)}] [expr {$y + min($y0, $y1)}] \
          [expr {$x + max($x0, $x1)}] [expr {$y + max($y0, $y1)}] STRIPE $direction
        incr patches
        set found 1
      }
    }
    incr nets $found
  }
  puts "eco_route_saturated: added $patches patch rectangles of $nets held nets to their special wiring"
}

# Save the routed, filled and connected block once, where the step checks its placement
proc save_routed {args} {
  if {$::routed_saved} {
    return
  }
  set ::routed_saved 1
  write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
  puts "eco_route_saturated: wrote 5_4_eco_routed.odb ahead of the extraction"
}

# hold_nets is the step's own procedure, so its trace is set once the step defines it
proc trace_hold {command code args} {
  if {[lindex $command 1] eq "hold_nets" && [llength [trace info execution hold_nets]] == 0} {
    trace add execution hold_nets leave {apply {{command code result op} {add_patches $command $code $result}}}
  }
}

trace add execution proc leave trace_hold
trace add execution check_placement enter save_routed
source flow/eco_route.tcl
trace remove execution proc leave trace_hold

if {!$::routed_saved} {
  puts "eco_route_saturated: FAIL the route step ended without reaching its placement check"
  exit 1
}
