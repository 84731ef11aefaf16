# Worst paths through the change's nets
# Reads the change's routed database at one corner with the functional constraints, which carry the 5% derates
# and the clock uncertainty, and reports the worst setup and hold path through each net that the change made.

foreach name {ALIC_CHECK_DB ALIC_SPEF ALIC_CORNER ALIC_REPORT} {
  if {![info exists ::env($name)]} {
    puts "report_paths: FAIL $name is not set"
    exit 1
  }
}
set corner $::env(ALIC_CORNER)
set libraries [string toupper $corner]_LIB_FILES
if {![info exists ::env($libraries)]} {
  puts "report_paths: FAIL $libraries is not set"
  exit 1
}

# Read the corner's libraries, the layout and its parasitics
suppress_message STA 1212
foreach lib $::env($libraries) {
  read_liberty $lib
}
read_db $::env(ALIC_CHECK_DB)
read_spef $::env(ALIC_SPEF)
set ::clock_tree_built 1
read_sdc constraints/alic_func.sdc
set_propagated_clock [all_clocks]

# Report each new net's worst setup and hold slack
set nets [get_nets saturated*]
if {[llength $nets] == 0} {
  puts "report_paths: FAIL no net of the change in $::env(ALIC_CHECK_DB)"
  exit 1
}
set report [open $::env(ALIC_REPORT) w]
puts $report "Worst paths through the nets of the saturation change at $corner, functional mode"
puts $report "(eco/report_paths.tcl on $::env(ALIC_CHECK_DB) with $::env(ALIC_SPEF))"
puts $report ""
set worst [dict create max "" min ""]
foreach net [lsort [lmap item $nets {get_full_name $item}]] {
  foreach delay {max min} {
    set path [find_timing_paths -through [get_nets $net] -path_delay $delay -group_path_count 1]
    if {$path eq ""} {
      puts "report_paths: FAIL no $delay path through $net"
      exit 1
    }
    set slack [get_property $path slack]
    set line [format "%-28s %-5s %8.1f ps  %s to %s" $net [expr {$delay eq "max" ? "setup" : "hold"}] \
                $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
    puts $line
    puts $report $line
    if {[dict get $worst $delay] eq "" || $slack < [lindex [dict get $worst $delay] 0]} {
      dict set worst $delay [list $slack $net]
    }
  }
}
close $report

# Append the two worst paths in full
foreach delay {max min} {
  lassign [dict get $worst $delay] slack net
  report_checks -through [get_nets $net] -path_delay $delay -fields {cap slew fanout} -digits 1 \
    >> $::env(ALIC_REPORT)
}
puts "report_paths: wrote $::env(ALIC_REPORT)"
