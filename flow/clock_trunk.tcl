# Clock trunk and gate-level sinks

source flow/free_sites.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find a pin's location
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Split pins into groups by location, halving the longer side until each group is small and compact
proc split_by_location {pins max_count max_span} {
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $max_count && $width + $height <= $max_span} {
    return [list $pins]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
            [split_by_location [lrange $sorted $half end] $max_count $max_span]]
}

# Find the middle of a group of pins
proc group_center {group} {
  set count [llength $group]
  set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / $count}]
  return [list $x $y]
}

# Put a trunk buffer on the free sites nearest a point, and fix it there
# The tree builder moves an unfixed driver of a clock net to the middle of its sinks. Taps and spare cells are
# fixed as well, so the buffer keeps clear of them.
proc place_on_site {inst x y} {
  set block [ord::get_db_block]
  set found [nearest_free [$block getRows] [[$inst getMaster] getWidth] $x $y [fixed_boxes $block]]
  if {$found eq ""} {
    utl::error FLW 930 "No free sites for [$inst getName]."
  }
  lassign $found row left
  lassign [$row getOrigin] row_x row_y
  $inst setOrient [$row getOrient]
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
}

# Place a cell near a point, for the legalizer to finish
proc place_at_center {inst x y} {
  set box [[$inst getMaster] getWidth]
  $inst setLocation [expr {int($x - $box / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Insert a driver for a group of clock pins, placed at their center
# A Verilog module has one name space for nets and instances, so the driver takes a name of its own.
proc drive_group {group master name input_net} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_driver]
  lassign [group_center $group] x y
  place_at_center $inst $x $y
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  foreach pin $group {
    set iterm [lindex $pin 0]
    $iterm disconnect
    $iterm connect $net
  }
  return $inst
}

# Sort the clock pins on a net into gates, registers and macros
proc net_loads {net} {
  set gates {}
  set registers {}
  set macros {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set entry [concat $iterm [pin_location $iterm]]
    if {[$master isBlock]} {
      lappend macros $entry
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates $entry
    } else {
      lappend registers $entry
    }
  }
  return [list $gates $registers $macros]
}

# Clone clock gates whose registers are spread or too many
# Each clone takes the registers of one compact group and shares the gate's enable and test inputs.
set gate_size 20
set gate_span_um 40
set clones 0
foreach root {clk ring_clk} {
  lassign [net_loads [[$block findBTerm $root] getNet]] gates
  foreach entry $gates {
    set gate [[lindex $entry 0] getInst]
    set output [$gate findITerm GCLK]
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [concat $iterm [pin_location $iterm]]
      }
    }
    set groups [split_by_location $loads $gate_size [expr {$gate_span_um * $dbu}]]
    lassign [group_center [lindex $groups 0]] x y
    place_at_center $gate $x $y
    foreach group [lrange $groups 1 end] {
      incr clones
      set name "[$gate getName]_clone$clones"
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "${name}_gclk"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach pin $group {
        [lindex $pin 0] disconnect
        [lindex $pin 0] connect $net
      }
      lassign [group_center $group] x y
      place_at_center $clone $x $y
    }
  }
}
puts "clock_trunk: $clones clock gate clones for groups over $gate_size registers or $gate_span_um um"

# Size each clock gate by its load
# A gate drives its registers without buffers, so its strength follows its register count to keep its delay close to a leaf driver's.
# ICGx1 is left out, since its delay grows fastest with wire.
set flops_per_drive 4
set sizes {}
foreach root {clk ring_clk} {
  lassign [net_loads [[$block findBTerm $root] getNet]] gates
  foreach entry $gates {
    set gate [[lindex $entry 0] getInst]
    set count [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}]
    set drive [expr {min(5, max(2, int(ceil($count / double($flops_per_drive)))))}]
    $gate swapMaster [[ord::get_db] findMaster ICGx${drive}_ASAP7_75t_L]
    dict incr sizes ICGx$drive
  }
}
puts "clock_trunk: clock gates sized by load: $sizes"

# Put the free-running registers behind leaf drivers
# Every register then sits one gate stage below the tree, as the gated ones do behind their clock gates.
set leaf_size 16
set leaf_span_um 50
foreach root {clk ring_clk} {
  set net [[$block findBTerm $root] getNet]
  lassign [net_loads $net] gates registers
  set groups [split_by_location $registers $leaf_size [expr {$leaf_span_um * $dbu}]]
  set index 0
  foreach group $groups {
    drive_group $group BUFx4f_ASAP7_75t_L ${root}_leaf_[incr index] $net
  }
  puts "clock_trunk: [llength $registers] free-running registers on $root behind $index leaf drivers"
}

# Give each SRAM clock pin its own driver
# No register shares it, so the SRAM's pin load moves no port register's clock.
set clk_net [[$block findBTerm clk] getNet]
lassign [net_loads $clk_net] - - macros
foreach entry $macros {
  set sram [[lindex $entry 0] getInst]
  drive_group [list $entry] BUFx8_ASAP7_75t_L "[$sram getName]_clk" $clk_net
}
puts "clock_trunk: [llength $macros] SRAM clock pins on their own drivers"

# Find the root of the tree at the center of the gate-level sinks
set loads [net_loads $clk_net]
set sinks [concat {*}$loads]
set xs [lmap pin $sinks {lindex $pin 1}]
set ys [lmap pin $sinks {lindex $pin 2}]
set root_x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
set root_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]

# Lay the trunk from the clk pin along the bottom edge, then up to the root
# The bottom channel under the SRAMs is free of macros, so the buffers can sit on the path itself.
# One BUFx24 at the pin drives the whole 150 um: a second stage cost more in cell delay than it saved in wire.
set trunk_row_um 3
set trunk_step_um 200
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set start_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set start_y [expr {[[$block getCoreArea] yMin] + $trunk_row_um * $dbu}]
set length [expr {abs($root_x - $start_x) + abs($root_y - $start_y)}]
set stages [expr {max(1, int(ceil(double($length) / ($trunk_step_um * $dbu))))}]
set step [expr {double($length) / $stages}]

# Create the non-default rule of the trunk: double spacing on M5 to M7
# Every signal layer of the kit is rect-only, so a double-width wire leaves a notch where it meets a pin or via of
# the default width. In flow run 19 nine such markers on clk and clk_tap outlived every router iteration.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer {M5 M6 M7} {
  set rule [$tech findLayer $layer]
  lappend widths $layer [expr {double([$rule getWidth]) / $dbu}]
  lappend spacings $layer [expr {2.0 * [$rule getSpacing] / $dbu}]
}
create_ndr -name CLOCK_TRUNK -width $widths -spacing $spacings

# Place the trunk buffers and move the sinks to the tap net
set input_net $clk_net
set trunk_nets [list [$clk_net getName]]
for {set stage 0} {$stage < $stages} {incr stage} {
  set distance [expr {$stage * $step}]
  set run [expr {abs($root_x - $start_x)}]
  if {$distance <= $run} {
    set x [expr {$start_x + ($root_x > $start_x ? 1 : -1) * $distance}]
    set y $start_y
  } else {
    set x $root_x
    set y [expr {$start_y + ($root_y > $start_y ? 1 : -1) * ($distance - $run)}]
  }
  set name [expr {$stage == $stages - 1 ? "clk_tap" : "clk_trunk_$stage"}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] ${name}_driver]
  place_on_site $inst $x $y
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  lappend trunk_nets $name
  set input_net $net
}
foreach entry $sinks {
  [lindex $entry 0] disconnect
  [lindex $entry 0] connect $input_net
}
foreach name $trunk_nets {
  assign_ndr -ndr CLOCK_TRUNK -net $name
}
puts [format "clock_trunk: %d trunk buffers over %.1f um to the root at (%.1f, %.1f), %d sinks on clk_tap" \
        $stages [expr {$length / double($dbu)}] [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] [llength $sinks]]
