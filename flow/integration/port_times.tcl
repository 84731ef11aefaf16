# Port times shared by the block and the integration top

# Return the required time (an input) or arrival (an output) at a block port, in the libraries' unit (ps) from the clock edge at the
# block's clock port. In the block the object is a port; at the top it is the instance's pin, and the instance's
# clock pins are given. An output counts only paths launched by the block's own registers, so that a
# feed-through from an input is left out.
proc port_time {object direction side {clock_pins {}}} {
  set is_port [expr {![llength $clock_pins]}]
  if {$direction eq "input"} {
    set selector [expr {$is_port ? [list -from $object] : [list -through $object]}]
  } elseif {$is_port} {
    set selector [list -from [all_registers -clock_pins] -to $object]
  } else {
    set selector [list -from $clock_pins -through $object]
  }
  set paths [find_timing_paths {*}$selector -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    return "none"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {[string is double -strict $slack] == 0 || abs($slack) > 1e6} {
    return "unconstrained"
  }
  set name [get_full_name $object]
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq $name} {
      set arrival [get_property $point arrival]
    }
  }
  if {![info exists arrival]} {
    return "none"
  }
  if {$direction eq "output"} {
    return [format %.4f $arrival]
  }
  return [format %.4f [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]]
}

# Return the earliest (min) or latest (max) change of every given output, as pairs of name and time in ps from the
# clock edge at the block's clock port, sorted by name. In the block the objects are ports; at the top they are the
# instance's pins, and the instance's clock pins are given. One search covers all of them, and an output without a
# constrained path gets "none".
proc output_times {objects side {clock_pins {}}} {
  set is_port [expr {![llength $clock_pins]}]
  if {$is_port} {
    set selector [list -from [all_registers -clock_pins] -to $objects]
  } else {
    set selector [list -from $clock_pins -through $objects]
  }
  set times [dict create]
  foreach object $objects {
    dict set times [get_full_name $object] none
  }
  set paths [find_timing_paths {*}$selector -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {![dict exists $times $name]} continue
      set time [get_property $point arrival]
      set known [dict get $times $name]
      if {$known eq "none" || ($side eq "min" ? $time < $known : $time > $known)} {
        dict set times $name $time
      }
    }
  }
  set result {}
  foreach name [lsort -dictionary [dict keys $times]] {
    set time [dict get $times $name]
    lappend result $name [expr {$time eq "none" ? "none" : [format %.4f $time]}]
  }
  return $result
}
