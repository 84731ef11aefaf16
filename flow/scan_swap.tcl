# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]

# Collect plain flops by module instance
# Reset synchronizers are DFFASRHQN cells and never match, so they keep their plain flops.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> twin]} {
    lappend flops [list [$inst getName] $inst SDFH$twin]
  }
}
set modules [dict create]
foreach entry [lsort -index 0 $flops] {
  lassign $entry name inst twin_name
  set module ""
  regexp {^(.*)\.[^.]*$} $name -> module
  dict lappend modules $module [list $inst $twin_name]
}

# Swap each flop and tie its scan pins
# One tie cell serves at most 16 flops of one module in name order, which keeps it beside its loads.
set swapped 0
set ties 0
dict for {module members} $modules {
  set count 0
  foreach entry $members {
    lassign $entry inst twin_name
    if {$count % 16 == 0} {
      set tie [odb::dbInst_create $block $tie_master "scan_tie_$ties"]
      set tie_net [odb::dbNet_create $block "scan_tie_net_$ties"]
      [$tie findITerm $tie_pin] connect $tie_net
      incr ties
    }
    incr count

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst

    set twin_master [$db findMaster $twin_name]
    if {$twin_master == "NULL"} {
      utl::error FLW 900 "No scan twin $twin_name for $name."
    }
    set flop [odb::dbInst_create $block $twin_master $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $tie_net
    [$flop findITerm SI] connect $tie_net
    incr swapped
  }
}
puts "scan_swap: $swapped flops in [dict size $modules] modules swapped to SDFH, $ties tie cells"

# Report flops left without scan
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
    puts "scan_swap: kept [$master getName] [$inst getName]"
    incr plain
  }
}
puts "scan_swap: $plain flops kept without scan"

# Reload the constraints
# Exceptions that named a destroyed flop lose that pin and OpenSTA widens them to whole clocks, so the constraints are read again to bind them to the scan flops of the same names.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
