# Saturation change, next routing round
# Frees the nets of the routing check's markers on the routed block, so that the route step routes them again
# together. The route step holds every other net as special wiring, against which the router does not apply the
# end-of-line and corner spacing rules of the technology LEF, so a new wire can end too close to a held one.

source $::env(SCRIPTS_DIR)/load.tcl
source flow/eco_common.tcl

set results $::env(RESULTS_DIR)
load_design 5_4_eco_routed.odb 5_4_eco_edit.sdc
set block [ord::get_db_block]

# Read the marked nets and the markers' boxes
set file [open $results/5_4_eco_check.txt]
set reroute {}
set boxes {}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(1.0 * $dbu)}]
foreach line [split [string trim [read $file]] "\n"] {
  set kind [lindex $line 0]
  if {$kind eq "net"} {
    set name [string range $line 4 end]
    if {[$block findNet $name] ne "NULL"} {
      lappend reroute $name
    }
  } elseif {$kind eq "box" && [regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend boxes [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
                     [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
  } else {
    puts "eco_reroute: FAIL unparsed line: $line"
    exit 1
  }
}
close $file
if {[llength $reroute] == 0} {
  puts "eco_reroute: FAIL no net of the markers is in the block"
  exit 1
}

# Free the held nets within 1 um of a marker as well, so that the router applies every spacing rule between
# them and the marked nets
set marked [llength $reroute]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $reroute} {
    continue
  }
  set near 0
  $iterator begin [$net getWire]
  while {!$near && [$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$shape xMin] <= $x1 && [$shape xMax] >= $x0 && [$shape yMin] <= $y1 && [$shape yMax] >= $y0} {
          set near 1
          break
        }
      }
      if {$near} {
        break
      }
    }
  }
  if {$near} {
    lappend reroute [$net getName]
  }
}
puts "eco_reroute: $marked marked nets and [expr {[llength $reroute] - $marked}] nets within 1 um of [llength $boxes] markers"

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
