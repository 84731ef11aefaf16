# Routed-database ECO
#
# Starts from the routed and filled database (5_3_fillcell.odb) and writes 5_route.odb, which the final stage
# reads. Each edit below answers a miss of the first full sign-off run (flow run 16).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source flow/dont_use.tcl
set block [ord::get_db_block]

# Connections of every net, to find the nets that the edits touch
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Read the routed parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
write_spef $spef
read_spef $spef
report_worst_slack -max
report_worst_slack -min

remove_fillers
set before [net_signatures $block]
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# Buffer the scan inputs
# Stitching joined scan_in straight to the first SI of a chain, which leaves no buffer at the port and too little
# delay for hold at the fast corner.
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  puts "eco: buffering [$bterm getName] at ($x, $y)"
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -location [list $x [expr {$y + 1.0}]] \
    -buffer_name "[string map {[ _ ] {}} [$bterm getName]]_buffer"
}

# Move one port register off the SRAM's leaf
# The tx1 SRAM clock pin shares clknet_leaf_24_clk_regs with fill_q[13], which then arrives 46 ps after the
# mean of the port registers, over the 5% allowed. The nearest other leaf of the register tree takes it.
set register [$block findInst {u_transmit.u_tx_packer.fill_q\[13\]$_SDFFE_PP0P_}]
set clock_pin [$register findITerm CLK]
lassign [$register getLocation] rx ry
set best ""
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match clknet_leaf_*_clk_regs $name] || $name eq [[$clock_pin getNet] getName]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $rx) + abs($y - $ry)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
  }
}
lassign $best target distance
puts "eco: [$register getName]/CLK from [[$clock_pin getNet] getName] to [$target getName], [expr {$distance / 1000.0}] um from its driver"
$clock_pin disconnect
$clock_pin connect $target

# Repair slew and hold on the routed parasitics
repair_design
repair_timing -hold -hold_margin 5

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $start $name] && [dict get $start $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    puts "eco: new or resized cell $name ([[$inst getMaster] getName])"
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Reroute the touched nets
# The router's one marker (a spacing error beside kern_b's pins) is on a net of its own, rerouted too.
set after [net_signatures $block]
set touched {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend touched $name
  }
}
lappend touched {u_kernel.kern_a.pipeline_hold.d\[0\]}
foreach name $touched {
  set net [$block findNet $name]
  if {$net != "NULL" && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets to reroute"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 20 -verbose 1

# Fill and connect
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
