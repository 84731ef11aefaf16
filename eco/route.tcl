# Saturation change, routing
# Runs the flow's ECO route step (flow/eco_route.tcl) as it is, with two changes made from here through execution
# traces, so that the flow itself stays as released:
#
# - Held nets that come near the rerouted nets stay regular wiring. The step holds every other net as special
#   wiring, and the detailed router applies no end-of-line keep-out, end-of-line spacing or corner spacing rule of
#   the technology LEF between its new wires and special wiring: run 28 ended with 23 such faults at sign-off.
#   Just before the router starts, each held net with a wire shape within ALIC_ECO_NEAR_MARGIN um of a guide of a
#   net to route gets its regular wire back, without guides. The router routes only nets with guides and reads
#   those wires under every rule, and may route them again where a marker needs it. Nets farther away stay
#   special, which keeps the router's sweep of the die short. Each near net's guides come back after the route.
# - The routed, filled and connected database is saved where the step checks its placement, before the step's
#   own extraction. The extractor orders every net's wire into long paths before the step writes its result. That
#   drops the router's patch rectangles, which gave 15,613 Min_Area faults on M2 at sign-off, and leaves short
#   path ends that KLayout's DEF reader joins, which lost five wires from the GDS (run 27).

set ::routed_saved 0
set ::near_nets {}

# Shape count and coordinate sum of a net's regular wire, to find a wire that the router changed
proc wire_signature {wire} {
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  set count 0
  set sum 0
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      incr count
      set sum [expr {$sum + [$shape xMin] + 3 * [$shape yMin] + 5 * [$shape xMax] + 7 * [$shape yMax]}]
    }
  }
  return [list $count $sum]
}

# Give the held nets near the guides of the nets to route their regular wires back
proc keep_near_regular {args} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round([setting ALIC_ECO_NEAR_MARGIN 1.0] * $dbu)}]
  set bin [expr {5 * $dbu}]
  set bins [dict create]
  set guide_count 0
  foreach name [dict keys $::targets] {
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set x0 [expr {[$box xMin] - $margin}]
      set y0 [expr {[$box yMin] - $margin}]
      set x1 [expr {[$box xMax] + $margin}]
      set y1 [expr {[$box yMax] + $margin}]
      for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
          dict lappend bins $bx,$by [list $x0 $y0 $x1 $y1]
        }
      }
      incr guide_count
    }
  }
  if {$guide_count == 0} {
    puts "eco_route_saturated: FAIL the nets to route have no guides"
    exit 1
  }
  set still_held {}
  foreach entry $::held {
    lassign $entry net guides wire
    set near 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[overlaps $bins $bin [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
          set near 1
          break
        }
      }
      if {$near} {
        break
      }
    }
    if {$near} {
      $net destroySWires
      $net clearSpecial
      $wire attach $net
      lappend ::near_nets [list $net $guides [wire_signature $wire]]
    } else {
      lappend still_held $entry
    }
  }
  set ::held $still_held
  # release_nets is the step's own procedure, defined by now
  trace add execution release_nets leave restore_near
  puts "eco_route_saturated: [llength $::near_nets] held nets within [setting ALIC_ECO_NEAR_MARGIN 1.0] um of\
        $guide_count guides stay regular wiring without guides, [llength $::held] stay special"
}

# After the route: count the near nets whose wires the router moved, and give the near nets their guides back
# The router may rip up and route again any regular net in a window with a marker, guides or not, so some near
# nets end up rerouted. Sign-off's frozen check counts them among the nets rerouted.
proc restore_near {args} {
  set moved {}
  foreach entry $::near_nets {
    lassign $entry net guides signature
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      puts "eco_route_saturated: FAIL the router left [$net getName] without a wire"
      exit 1
    }
    if {[wire_signature $wire] ne $signature} {
      lappend moved [$net getName]
    }
    foreach guide $guides {
      lassign $guide layer via_layer box congested jumper to_term
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $to_term
    }
  }
  puts "eco_route_saturated: guides restored on [llength $::near_nets] near nets, the router rewired\
        [llength $moved] of them: [lrange $moved 0 49]"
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

trace add execution detailed_route enter keep_near_regular
trace add execution check_placement enter save_routed
source flow/eco_route.tcl

if {!$::routed_saved} {
  puts "eco_route_saturated: FAIL the route step ended without reaching its placement check"
  exit 1
}
