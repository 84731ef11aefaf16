# Spare cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp_base.odb 2_floorplan.sdc
source flow/free_sites.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cells of one cluster, one list a row
# ASAP7 has no multiplexer cell, so a fix builds one from the AO22 and an inverter. Each row ends on its tie cell.
set cluster_rows {
  {INVx2 inv_0 INVx2 inv_1 BUFx2 buf_0 BUFx4f buf_1 NAND2x1 nand2 NOR2x1 nor2 XOR2x1 xor2 TIELOx1 tie_logic}
  {AOI22x1 aoi22 OAI22x1 oai22 AO22x1 ao22 SDFHx1 flop TIELOx1 tie_flop}
}
set ring_flops 2
set vt L

# Find each unit's register centroid
# Synthesis keeps hierarchical names on registers only, so the centroid is that of the unit's named cells.
set units {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend units "lane $lane" "g_lane\\\[$lane\\\]."
}
lappend units window u_window. "kernel unit" u_kernel. "transmit unit" u_transmit. "group former" u_group. \
  "subcarrier FIFO and output stage" u_output. "frame control" u_frame. "stall unit" u_stall. \
  "control" u_control. "ring node" u_control.u_ring_node.
set centers {}
foreach {unit prefix} $units {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 920 "No cell of the $unit ($prefix) to place spares by."
  }
  dict set centers $unit [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Keep the FFT port region for its own cells
set boxes [fixed_boxes $block]
set region [$block findRegion fft_port]
foreach box [$region getBoundaries] {
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set fft_port [list [expr {[$box xMax] + 3 * $dbu}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict set centers "FFT port region" $fft_port

# Collect the macros' boxes and their pin channels
set macros {}
set channels {}
set channel [expr {round($::env(ALIC_MACRO_CHANNEL) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend channels [list [expr {[$box xMax] + $channel / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# The distance from a point to the nearest of some points, and that point's index
proc nearest {points x y {index_name ""}} {
  set best ""
  set best_index -1
  foreach point $points {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set best_index [lsearch -exact $points $point]
    }
  }
  if {$index_name ne ""} {
    upvar $index_name index
    set index $best_index
  }
  return $best
}

# Plan the clusters on a grid over the standard-cell area
# Grid points that fall on a macro are dropped, and the channels beside the macros take one cluster each instead.
set columns 8
set grid_rows 4
set targets {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
    set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $grid_rows}]
    set on_macro 0
    foreach box $macros {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 - $dbu && $x < $x1 + $channel && $y > $y0 - $dbu && $y < $y1 + $dbu} {
        set on_macro 1
      }
    }
    if {!$on_macro} {
      lappend targets [list [expr {round($x)}] [expr {round($y)}]]
    }
  }
}
set targets [concat $targets $channels]

# Add clusters in the dense logic and near every unit
# Each lane and the window get one of their own unless a cluster is already within 10 um. Every other unit gets
# one unless a cluster is within 15 um of its centroid, which leaves room for the legalized place.
dict for {unit center} $centers {
  lassign $center x y
  set reach [expr {[regexp {^(lane|window)} $unit] ? 10 : 15}]
  if {[nearest $targets $x $y] > $reach * $dbu} {
    lappend targets $center
  }
}

# Find the rows within some distance of a height
proc rows_near {rows y distance} {
  set near {}
  foreach row $rows {
    lassign [$row getOrigin] row_x row_y
    if {abs($row_y - $y) <= $distance} {
      lappend near $row
    }
  }
  return $near
}

# Place one row of a cluster on free sites, fixed (FIRM), and return its instances
proc place_row {block cells row left name vt} {
  set db [ord::get_db]
  lassign [$row getOrigin] row_x row_y
  set placed {}
  foreach {master role} $cells {
    set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_$vt] ${name}_$role]
    $inst setOrient [$row getOrient]
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    incr left [[$inst getMaster] getWidth]
    lappend placed $inst
  }
  return $placed
}

# Find the width of a list of cells
proc row_width {cells vt} {
  set width 0
  foreach {master role} $cells {
    incr width [[[ord::get_db] findMaster ${master}_ASAP7_75t_$vt] getWidth]
  }
  return $width
}

# Order the clusters from south-west to north-east and place them
set targets [lsort -integer -index 0 [lsort -integer -index 1 $targets]]
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set ring_center [dict get $centers "ring node"]
set ring_cluster 0
foreach target $targets {
  if {[nearest [list $target] {*}$ring_center] < [nearest [list [lindex $targets $ring_cluster]] {*}$ring_center]} {
    set ring_cluster [lsearch -exact $targets $target]
  }
}
set clk_net [[$block findBTerm clk] getNet]
set ring_net [[$block findBTerm ring_clk] getNet]
set plan [open $::env(REPORTS_DIR)/spares.txt w]
puts $plan "# Spare cells of [$block getName], written by flow/spares.tcl: cluster, instance, master, x and y in um, orientation, clock"
set placed_centers {}
set spare_count 0
set untouchable {}
foreach target $targets {
  set cluster [format "spare_%02d" [llength $placed_centers]]
  lassign $target x y
  set cells $cluster_rows
  if {[llength $placed_centers] == $ring_cluster} {
    for {set flop 0} {$flop < $ring_flops} {incr flop} {
      lset cells 1 [linsert [lindex $cells 1] end-2 SDFHx1 ring_flop_$flop]
    }
  }

  # Place the first row nearest the target, and the second on a row beside it
  set insts {}
  set first_width [row_width [lindex $cells 0] $vt]
  set found [nearest_free [rows_near $rows $y [expr {10 * $dbu}]] $first_width $x $y $boxes]
  if {$found eq ""} {
    utl::error FLW 921 "No free sites for $cluster near ([expr {$x / $dbu}], [expr {$y / $dbu}])."
  }
  lassign $found row left
  lassign [$row getOrigin] - first_y
  set row_insts [place_row $block [lindex $cells 0] $row $left $cluster $vt]
  foreach inst $row_insts {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set insts [concat $insts $row_insts]
  set center_x [expr {$left + $first_width / 2}]
  set second_width [row_width [lindex $cells 1] $vt]
  set found [nearest_free [rows_near $rows $first_y $row_height] $second_width $center_x \
               [expr {$first_y + $row_height / 2}] $boxes]
  if {$found eq ""} {
    set found [nearest_free [rows_near $rows $y [expr {10 * $dbu}]] $second_width $x $y $boxes]
  }
  if {$found eq ""} {
    utl::error FLW 922 "No free sites for the second row of $cluster."
  }
  lassign $found row left
  set row_insts [place_row $block [lindex $cells 1] $row $left $cluster $vt]
  foreach inst $row_insts {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set insts [concat $insts $row_insts]

  # Tie every input low and leave the outputs open
  # The logic spares and their tie are dont_touch, so that no repair removes, resizes or buffers them. The flops
  # stay free of it, because the tree builder and the scan stitching must reconnect their clock and scan pins.
  # A Verilog module has one name space for nets and instances, so the tie nets take names of their own.
  set logic_tie [odb::dbNet_create $block ${cluster}_logic_low]
  set flop_tie [odb::dbNet_create $block ${cluster}_flop_low]
  foreach inst $insts {
    set role [string range [$inst getName] [string length $cluster]+1 end]
    switch -glob $role {
      tie_logic {
        [$inst findITerm L] connect $logic_tie
        lappend untouchable $inst
      }
      tie_flop {
        [$inst findITerm L] connect $flop_tie
      }
      *flop* {
        foreach pin {D SE SI} {
          [$inst findITerm $pin] connect $flop_tie
        }
        [$inst findITerm CLK] connect [expr {[string match ring_* $role] ? $ring_net : $clk_net}]
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $logic_tie
          }
        }
        lappend untouchable $inst
      }
    }
  }
  lappend untouchable $logic_tie

  # Record the plan
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set clock [expr {[string match *ring_flop* [$inst getName]] ? "ring_clk" : [string match *flop [$inst getName]] ? "clk" : "-"}]
    if {![string match *tie* [$inst getName]]} {
      puts $plan [format "%s %s %s %.3f %.3f %s %s" $cluster [$inst getName] [[$inst getMaster] getName] \
                    [expr {double($inst_x) / $dbu}] [expr {double($inst_y) / $dbu}] [$inst getOrient] $clock]
      incr spare_count
    }
    incr sum_x $inst_x
    incr sum_y $inst_y
  }
  lappend placed_centers [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Check that a cluster lies near every unit
set worst 0
dict for {unit center} $centers {
  set distance [expr {[nearest $placed_centers {*}$center index] / double($dbu)}]
  puts $plan [format "# %-34s nearest cluster spare_%02d, %5.1f um from its centroid" $unit $index $distance]
  set worst [expr {max($worst, $distance)}]
}
close $plan
if {$worst > 20} {
  utl::error FLW 923 [format "A unit lies %.1f um from its nearest spare cluster, over 20 um." $worst]
}

# Count the spares against the logic
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr logic
  }
}
puts [format "spares: %d spare cells in %d clusters, %.2f%% of %d logic cells, nearest cluster at most %.1f um from a unit centroid" \
        $spare_count [llength $placed_centers] [expr {100.0 * $spare_count / $logic}] $logic $worst]

# Connect the supplies, then protect the logic spares
# global_connect skips dont_touch cells, so the flag comes last.
global_connect
foreach object $untouchable {
  $object setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 924 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net."
    }
  }
}

orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
