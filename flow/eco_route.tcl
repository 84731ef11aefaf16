# Routed-database ECO, route step
# Routes the nets that flow/eco.tcl edited, on 5_4_eco_edit.odb, with every other wire held in place. The nets of
# cells within ALIC_ECO_RIP_RADIUS um of a changed cell are routed again as well. Each attempt starts from the
# edit step's database, never from a failed attempt.

source $::env(SCRIPTS_DIR)/load.tcl
source flow/eco_common.tcl

set output [setting ALIC_ECO_OUTPUT 5_4_eco]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set radius [setting ALIC_ECO_RIP_RADIUS 0]
puts "eco: route step on $results/5_4_eco_edit.odb, rip radius $radius um"

load_design 5_4_eco_edit.odb 5_4_eco_edit.sdc
source flow/dont_use.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set file [open $results/5_4_eco_edit.txt]
set record [read $file]
close $file
set reroute [dict get $record reroute]
set changed [dict get $record changed]

# Free the wiring around the changed cells
# In flow run 21, with only the edited nets free, three new nets ended in M2 shorts against wires held beside the
# new buffers' pins, and routing those neighbours in a later round stopped the router (DRT-0218). Here the
# neighbours are routed together with the edited nets, from the edit step's database.
set margin [expr {round($radius * $dbu)}]
set boxes {}
foreach name $changed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                   [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

# The boxes sit in 5 um bins, so that each wire shape is compared with the boxes of its own bins only
set bin [expr {5 * $dbu}]
set bins [dict create]
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend bins $bx,$by $box
    }
  }
}

proc overlaps {bins bin x0 y0 x1 y1} {
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins $bx,$by]} {
        continue
      }
      foreach box [dict get $bins $bx,$by] {
        lassign $box bx0 by0 bx1 by1
        if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
          return 1
        }
      }
    }
  }
  return 0
}

set targets [dict create]
foreach name $reroute {
  dict set targets $name 1
}
set freed 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $targets [$net getName]]} {
    continue
  }
  set near 0
  $iterator begin [$net getWire]
  while {!$near && [$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[overlaps $bins $bin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        set near 1
        break
      }
    }
  }
  if {$near} {
    odb::dbWire_destroy [$net getWire]
    dict set targets [$net getName] 1
    incr freed
  }
}
puts "eco: [llength $reroute] edited nets and $freed neighbours within $radius um of [llength $boxes] changed cells to route"

# Hold every other net in place
# Given a routed block, the detailed router assigns tracks again to every net that has guides and then routes
# them over the old wires. Each held net becomes special, with its wires copied into special wires, so the router
# sees them as its own fixed shapes. Its regular wire is detached meanwhile, since the router deletes the wires of
# special nets when it writes its result, and is attached again afterwards.
# Copy the patch rectangles of a wire into special wiring
# OpenDB's path iterator leaves the router's patches out, and new wires laid against held wires without them broke
# end-of-line and corner spacing at sign-off. The offsets come from the wire's encoding, because the decoder's
# getRect takes output arguments that Tcl can't pass.
proc add_patches {wire swire} {
  set decoder [odb::dbWireDecoder]
  set patches 0
  set x 0
  set y 0
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x0 y0 x1 y1
      set direction [expr {abs($x1 - $x0) >= abs($y1 - $y0) ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
      odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + min($x0, $x1)}] [expr {$y + min($y0, $y1)}] \
        [expr {$x + max($x0, $x1)}] [expr {$y + max($y0, $y1)}] STRIPE $direction
      incr patches
    }
  }
  return $patches
}

proc hold_nets {block reroute} {
  set held {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $reroute [$net getName]]} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
                        [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y STRIPE
        } else {
          set direction [expr {[$shape getDX] >= [$shape getDY] ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
            STRIPE $direction
        }
      }
    }
    set wire [$net getWire]
    incr ::patches [add_patches $wire $swire]
    $wire detach
    $net setSpecial
    lappend held [list $net $guides $wire]
  }
  return $held
}

proc release_nets {held} {
  foreach entry $held {
    lassign $entry net guides wire
    $net destroySWires
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer box congested jumper to_term
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $to_term
    }
  }
}

set ::patches 0
set held [hold_nets $block $targets]
puts "eco: routes [dict size $targets] nets, holds [llength $held] with $::patches patch rectangles"

# Drop the stored access points
# The router writes its own back at the end, and crashed there (dbITerm::setAccessPoint) with those of the route
# stage still in the database.
foreach iterm [$block getITerms] {
  $iterm clearPrefAccessPoints
}
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
}

set drc_report $reports/5_4_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter [setting ALIC_ECO_ROUTE_ITERATIONS 20] -verbose 1
release_nets $held
set markers [marker_count $drc_report]
set routed [design_is_routed]
puts "eco: router's final marker count $markers, on nets: [lrange [marker_nets $drc_report] 0 49]"
if {$markers > 0 || !$routed} {
  write_db $results/5_4_eco_failed.odb
  puts "eco: failed at rip radius $radius um, $markers markers left (routed: $routed), see $drc_report"
  exit 1
}

# Fill and connect
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the result ahead of the extraction, which would drop the router's patches
orfs_write_db $results/$output.odb
file copy -force $results/5_4_eco_edit.sdc $results/$output.sdc

# Report the slack on the result
extract_spef after
read_parasitics after
report_misses after
