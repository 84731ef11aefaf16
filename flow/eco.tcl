# Routed-database ECO, edit step
# Repairs the routed database and writes the edited, unrouted state for flow/eco_route.tcl, which routes it.

source $::env(SCRIPTS_DIR)/load.tcl
source flow/eco_common.tcl

set input [setting ALIC_ECO_INPUT 5_route]
set output [setting ALIC_ECO_OUTPUT 5_4_eco]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
puts "eco: $results/$input.odb to $results/$output.odb"

load_design $input.odb $input.sdc
source flow/dont_use.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]


# Connections of every net, with each pin's cell, master and location
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Read the parasitics that flow/eco_extract.tcl wrote in a session of its own, which leaves the wires as routed
read_parasitics before
set before_misses [report_misses before]

# Collect the route stage's markers
set route_report [setting ALIC_ECO_DRC_REPORT $reports/5_route_drc.rpt]
set route_markers 0
set marked {}
if {[file exists $route_report]} {
  set route_markers [marker_count $route_report]
  set marked [marker_nets $route_report]
  puts "eco: $route_markers markers in $route_report on nets: $marked"
} else {
  puts "eco: no route marker report at $route_report"
}

# Repair on the extracted parasitics
# The resizer has no estimate for the nets it edits (EST-0027) and uses wire load models for them, while every
# other net keeps its extracted parasitics.
remove_fillers
set before [net_signatures $block]
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# Repair slew and capacitance, then setup and hold where a corner misses
repair_design -slew_margin [setting ALIC_ECO_SLEW_MARGIN 5] -cap_margin [setting ALIC_ECO_CAP_MARGIN 5]
# A corner is repaired when its slack is below the trigger, 0 ps unless ALIC_ECO_TRIGGER says otherwise
set trigger [setting ALIC_ECO_TRIGGER 0]
if {[dict get $before_misses setup] < $trigger} {
  repair_timing -setup -setup_margin [setting SETUP_SLACK_MARGIN 0]
}

# Repair hold to a margin of its own
# The flow's HOLD_SLACK_MARGIN of 15 ps would put thousands of routed endpoints under repair (about 5,600 at 10 ps), too many for an ECO.
if {[dict get $before_misses hold] < $trigger} {
  repair_timing -hold -hold_margin [setting ALIC_ECO_HOLD_MARGIN 5]
}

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
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# List the cell changes
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $start $name]} {
    puts "eco: added $name ($master)"
    incr added
    continue
  }
  lassign [dict get $start $name] old_master old_location
  if {$old_master ne $master} {
    puts "eco: resized $name from $old_master to $master"
    incr resized
  } elseif {$old_location ne [$inst getLocation]} {
    puts "eco: moved $name"
    incr moved
  }
}
set removed 0
dict for {name state} $start {
  if {[$block findInst $name] eq "NULL"} {
    puts "eco: removed $name ([lindex $state 0])"
    incr removed
  }
}
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed"

# Find the nets to reroute
set after [net_signatures $block]
set reroute {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend reroute $name
  }
}
foreach name $marked {
  if {[$block findNet $name] ne "NULL" && $name ni $reroute} {
    lappend reroute $name
  }
}

if {[llength $reroute] == 0} {
  puts "eco: nothing to repair, $output is a copy of $input"
  file delete -force $results/5_4_eco_edit.txt $results/5_4_eco_edit.odb
  file copy -force $results/$input.odb $results/$output.odb
  file copy -force $results/$input.sdc $results/$output.sdc
  exit
}

foreach name $reroute {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -end_incremental

# Record the changed cells and the nets to route for the route step
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [dict get $start $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $name
  }
}
set file [open $results/5_4_eco_edit.txt w]
puts $file [list reroute $reroute changed $changed]
close $file
orfs_write_db $results/5_4_eco_edit.odb
file copy -force $results/$input.sdc $results/5_4_eco_edit.sdc
puts "eco: edit step wrote 5_4_eco_edit.odb with [llength $reroute] nets to route and [llength $changed] changed cells"
