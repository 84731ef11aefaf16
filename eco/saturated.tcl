# Saturation change, netlist edit
# Connects spare cells of release 1.1's routed database into STATUS.SATURATED and writes the edited database for
# flow/eco_route.tcl, which routes the changed nets with every other wire held.

source $::env(SCRIPTS_DIR)/load.tcl
source flow/eco_common.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
load_design 5_4_eco_base.odb 5_4_eco_base.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc say {message} {
  puts "eco_saturated: $message"
}

proc stop {message} {
  puts "eco_saturated: FAIL $message"
  exit 1
}

# Read the traced nets
set traced [dict create]
set file [open $::env(ALIC_ECO_NETS)]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line target net polarity
  dict lappend traced $target [list $net $polarity]
}
close $file

# One traced net of the given polarity; with several copies, the one whose driver lies nearest the cell
proc traced_net {target polarity near} {
  set best ""
  set best_distance 0
  if {![dict exists $::traced $target]} {
    stop "no traced net for $target"
  }
  set near_x [[$near getBBox] xMin]
  set near_y [[$near getBBox] yMin]
  foreach entry [dict get $::traced $target] {
    lassign $entry name found
    if {$found ne $polarity} {
      continue
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      stop "traced net $name of $target is not in the database"
    }
    set distance 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        set distance [expr {abs([$box xMin] - $near_x) + abs([$box yMin] - $near_y)}]
      }
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    stop "no $polarity net for $target"
  }
  say [format "%s: %s (%s), driver %.1f um from %s" $target [$best getName] $polarity \
         [expr {$best_distance / double($::dbu)}] [$near getName]]
  return $best
}

# Used spares and the nets whose pins change
set used [dict create]
set touched [dict create]

proc spare {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    stop "spare $name is not in the database"
  }
  if {![string match spare_* $name]} {
    stop "$name is not a spare cell"
  }
  return $inst
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    stop "net $name exists already"
  }
  dict set ::touched $name 1
  return [odb::dbNet_create $::block $name]
}

# Move one pin to a net, taking it off its tie or old net first
# A tie net is dont_touch, which stops disconnect, so the flag is lifted for the edit and set again: the net
# still holds the other spares of its cluster.
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    stop "[$inst getName] has no pin $pin"
  }
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    dict set ::used [$inst getName] 1
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set guarded [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $guarded
    dict set ::touched [$old getName] 1
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
  say "[$inst getName]/$pin: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

# Keep the routed state of every other net
global_route -start_incremental

# Find the cells of the two clusters and the repeaters between them
set nand_overflow [spare spare_17_nand2]
set aoi_hold [spare spare_17_aoi22]
set nor_next [spare spare_17_nor2]
set flop [spare spare_17_flop]
set inv_saturated [spare spare_17_inv_0]
set nand_table [spare spare_07_nand2]
set nor_read [spare spare_07_nor2]
set ao_value [spare spare_07_ao22]
set inv_clear [spare spare_07_inv_0]
set nand_keep [spare spare_09_nand2]
set buffer_saturated [spare spare_11_buf_0]
set buffer_keep [spare spare_11_buf_1]

# Overflow of either channel
# Synthesis gives each channel's overflow select as an inverted net ahead of its sixteen result selects.
attach $nand_overflow A [traced_net overflow_i inverted $nand_overflow]
attach $nand_overflow B [traced_net overflow_q inverted $nand_overflow]
set overflow [new_net saturated_overflow]
attach $nand_overflow Y $overflow

# Clear term, true unless STATUS is written with bit 4 set
set clear_value [new_net saturated_clear_value]
attach $inv_clear A [traced_net command_value\[4\].QN inverted $inv_clear]
attach $inv_clear Y $clear_value
attach $nand_keep A [traced_net {status_write[state_2]} true $nand_keep]
attach $nand_keep B $clear_value
set keep_near [new_net saturated_keep_near]
attach $nand_keep Y $keep_near
set keep [new_net saturated_keep]
attach $buffer_keep A $keep_near
attach $buffer_keep Y $keep

# Sticky register: set on a saturated pop, held unless cleared, reset by core_reset
set saturated [new_net saturated]
attach $aoi_hold A1 [traced_net pop true $aoi_hold]
attach $aoi_hold A2 $overflow
attach $aoi_hold B1 $saturated
attach $aoi_hold B2 $keep
set hold_n [new_net saturated_hold_n]
attach $aoi_hold Y $hold_n
attach $nor_next A [traced_net core_reset true $nor_next]
attach $nor_next B $hold_n
set next [new_net saturated_next]
attach $nor_next Y $next
attach $flop D $next

# Take SATURATED from QN through an inverter, so that the register keeps synthesis's polarity.
# QN keeps its scan load on the next flop's SI.
set scan_net [[$flop findITerm QN] getNet]
if {$scan_net eq "NULL"} {
  stop "spare_17_flop/QN is open, so the flop is not stitched"
}
attach $inv_saturated A $scan_net
attach $inv_saturated Y $saturated

# Read value bit 4: OR SATURATED in for a read of STATUS outside the TABLE state
# The TABLE term keeps the response register's D equal to the RTL's in every state.
set not_table [traced_net state\[1\].QN inverted $nand_table]
attach $nand_table A [traced_net status_select true $nand_table]
attach $nand_table B $not_table
set status_table_n [new_net saturated_status_table_n]
attach $nand_table Y $status_table_n
attach $nor_read A $status_table_n
attach $nor_read B [traced_net command_is_read.QN inverted $nor_read]
set status_read [new_net saturated_status_read]
attach $nor_read Y $status_read
set saturated_far [new_net saturated_far]
attach $buffer_saturated A $saturated
attach $buffer_saturated Y $saturated_far
set value [traced_net response_value\[4\].D true $ao_value]
set response [$block findInst {u_control.u_core_registers.response_value\[4\]$_DFF_P_}]
if {$response eq "NULL" || [[$response findITerm D] getNet] ne $value} {
  stop "response_value\[4\]/D is not on [$value getName]"
}
attach $ao_value A1 $saturated_far
attach $ao_value A2 $status_read
attach $ao_value B1 $value
attach $ao_value B2 $value
set response_value [new_net saturated_response_value_4]
attach $ao_value Y $response_value
attach $response D $response_value

# Check that the edit used only planned spares and left no used spare pin open
dict for {name _} $used {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      stop "$name/[[$iterm getMTerm] getName] is open"
    }
  }
}
set listed {}
set file [open $::env(ALIC_ECO_SPARES)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend listed $line
  }
}
close $file
if {[lsort $listed] ne [lsort [dict keys $used]]} {
  stop "the edit uses [lsort [dict keys $used]], the list names [lsort $listed]"
}
say "[dict size $used] spares used, as listed in $::env(ALIC_ECO_SPARES)"

# Route the touched nets again from scratch
set reroute [lsort [dict keys $touched]]
foreach name $reroute {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -end_incremental
say "[llength $reroute] nets to route: $reroute"

# Estimate the new paths on the global routes
estimate_parasitics -global_routing
foreach corner [setting CORNERS ""] {
  foreach name {saturated_next saturated_response_value_4} {
    report_checks -corner $corner -path_delay max -through [get_nets $name] -format full_clock_expanded \
      -fields {slew cap} -digits 1
    report_checks -corner $corner -path_delay min -through [get_nets $name] -digits 1
  }
}
report_check_types -max_slew -max_capacitance -violators

# Record the changed cells and the nets to route for the route step
set file [open $results/5_4_eco_edit.txt w]
puts $file [list reroute $reroute changed [lsort [dict keys $used]]]
close $file
orfs_write_db $results/5_4_eco_edit.odb
file copy -force $results/5_4_eco_base.sdc $results/5_4_eco_edit.sdc
say "wrote 5_4_eco_edit.odb with [llength $reroute] nets to route"
