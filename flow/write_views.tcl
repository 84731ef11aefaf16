# Block views at one corner

set corner $::env(ALIC_VIEWS_CORNER)
set views $::env(ALIC_VIEWS_DIR)
puts "write_views: $corner corner from $::env(ALIC_VIEWS_DB)"

# Read the corner's libraries and the signed-off database
suppress_message STA 1212
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ALIC_VIEWS_DB)

# Extract the routed parasitics
# The kit has one set of extraction rules, so the slow and fast SPEF hold the same values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/alic_$corner.spef
read_spef $views/alic_$corner.spef

# Read the functional constraints without the board's driving cell
# write_timing_model counts the clock port's driving cell into every arc, so the cell is dropped here. The top
# gives each pin its own slew from the tables.
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/alic_func.sdc
rename set_driving_cell {}
rename board_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Write the timing model
# The model leaves the derates out and holds one clock-to-output table an arc, from the latest path.
write_timing_model -library_name alic_$corner -cell_name alic $views/alic_$corner.lib

# Put the outline area and the corner's leakage into the model
# write_timing_model gives the cells' area, without its semicolon, and no leakage. The third figure of design_power
# is the whole block's leakage in watts.
set block [ord::get_db_block]
set outline [$block getDieArea]
set units [[$block getTech] getDbUnitsPerMicron]
set area [expr {double([$outline dx]) * [$outline dy] / $units / $units}]
set leakage [lindex [sta::design_power [sta::cmd_scene]] 2]
set file [open $views/alic_$corner.lib]
set text [read $file]
close $file
regsub {(\n\s*)area : [0-9.]+ *;?} $text [format {\1area : %.3f;\1cell_leakage_power : %.1f;} $area [expr {$leakage * 1e12}]] text
regsub {comment\s*: "";} $text "comment : \"alic at the $corner corner, written by flow/write_views.tcl from the routed database\";" text
set file [open $views/alic_$corner.lib w]
puts -nonewline $file $text
close $file
puts [format "write_views: alic_$corner.lib area %.1f um2, leakage %.3f mW" $area [expr {$leakage * 1e3}]]

# Time each output's earliest and latest change as the model does
# write_timing_model times the outputs without the derates and the port loads, so both are taken out here as well.
# It sees no input delay, so a path from an input port (the resets' asynchronous arcs) is left out.
unset_timing_derate
set_load 0 [all_outputs]
sta::find_timing
set changes [dict create]
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin_error port $name] vertices] 0]
  foreach edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[[[$path start_path] pin] is_top_level_port]} continue
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ } [$path tag] -> clock]} {
          error "write_views: no rising clock edge on a path to $name: [$path tag]"
        }
        set key [list $name [get_full_name [get_property [get_clocks $clock] sources]] $edge $side]
        set time [sta::time_sta_ui [$path arrival]]
        if {![dict exists $changes $key]
            || ($side eq "min" && $time < [dict get $changes $key])
            || ($side eq "max" && $time > [dict get $changes $key])} {
          dict set changes $key $time
        }
      }
      $paths finish
    }
  }
}

# Write the early view from the timing view
# Each clock-to-output table moves by the output's spread from its latest to its earliest change. The model adds
# the output driver's load dependence to the latest change, and both changes leave through that driver, so the move
# keeps it. The output slews, the clock tree arcs and the input checks stay as they are.
set early [list]
set largest 0.0
set moved 0
set pin ""
set capacitance ""
set related ""
set clocked 0
set table ""
foreach line [split $text \n] {
  if {[regexp {^library \((\S+)\)} $line -> library]} {
    set line "library (${library}_early) \{"
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set capacitance ""
  } elseif {$capacitance eq "" && [regexp {^\s*capacitance : ([0-9.]+);} $line -> value]} {
    set capacitance $value
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    set clocked 0
  } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    set clocked [expr {$type eq "rising_edge"}]
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    set table [expr {$clocked ? $edge : ""}]
  } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]+)"\);} $line -> index]} {
    set loads [split [string map {" " ""} $index] ,]
  } elseif {$table ne "" && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent values]} {
    foreach side {min max} {
      set key [list $pin $related $table $side]
      if {![dict exists $changes $key]} {
        error "write_views: no $side $table change of $pin from $related"
      }
      set change($side) [dict get $changes $key]
    }
    set values [split $values ,]

    # Compare the latest change with the table at the pin's own load
    for {set i 1} {$i < [llength $loads] - 1 && [lindex $loads $i] < $capacitance} {incr i} {}
    set x0 [lindex $loads [expr {$i - 1}]]
    set x1 [lindex $loads $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    set model [expr {$y0 + ($y1 - $y0) * ($capacitance - $x0) / ($x1 - $x0)}]
    set largest [expr {max($largest, abs($model - $change(max)))}]

    # Move the table to the earliest change
    set shifted {}
    foreach value $values {
      lappend shifted [format %.5f [expr {$value - $change(max) + $change(min)}]]
    }
    set line "${indent}values(\"[join $shifted ,]\");"
    set table ""
    incr moved
  }
  lappend early $line
}
if {$moved != [dict size $changes] / 2} {
  error "write_views: $moved clock-to-output tables in the timing view, [expr {[dict size $changes] / 2}] timed"
}
if {$largest > 1.0} {
  error [format "write_views: the latest change differs from the timing view by %.2f ps" $largest]
}
set file [open $views/alic_${corner}_early.lib w]
puts -nonewline $file [join $early \n]
close $file
puts [format "write_views: alic_${corner}_early.lib %d clock-to-output tables moved, latest change within %.2f ps of the timing view" \
  $moved $largest]

if {$corner ne "slow"} {
  exit
}

# Write the abstract and the netlist once
write_abstract_lef -bloat_occupied_layers $views/alic.lef
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/alic.v

# Take M9 out of the obstructions
# The supply pins are the block's only M9 shapes, and the top's mesh lands on them. M1 to M8 stay covered,
# as the block routes signals up to M7 and has its own straps on M8.
set file [open $views/alic.lef]
set text [read $file]
close $file
regsub {(\n\s*OBS\n.*?)\n\s*LAYER M9 ;\n\s*RECT[^;]*;} $text {\1} text
set text "# Abstract of alic, written by flow/write_views.tcl from the routed database\n$text"
set file [open $views/alic.lef w]
puts -nonewline $file $text
close $file
