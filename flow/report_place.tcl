# Placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
estimate_parasitics -placement
set report_file [file join $::env(REPORTS_DIR) 3_8_place_summary.rpt]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "report_place: writing $report_file"
set report [open $report_file w]

# Count cells
set counts [dict create total 0 logic 0 flops 0 scan_flops 0 clock_gates 0 buffers 0 taps 0 ties 0 macros 0 slvt 0 lvt 0 rvt 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict incr counts total
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts logic
  set cell_area [expr {$cell_area + $area}]
  switch -glob $name {
    SDFH* {dict incr counts scan_flops; dict incr counts flops}
    DFF* {dict incr counts flops}
    ICG* {dict incr counts clock_gates}
    BUF* - HB* {dict incr counts buffers}
    TIE* {dict incr counts ties}
  }
  switch -glob $name {
    *_SL {dict incr counts slvt}
    *_L {dict incr counts lvt}
    *_R {dict incr counts rvt}
  }
}
puts $report "Cells"
dict for {kind count} $counts {
  puts $report [format "  %-12s %7d" $kind $count]
}
puts $report [format "  SLVT share of logic cells %.1f%%" [expr {100.0 * [dict get $counts slvt] / [dict get $counts logic]}]]

# Measure die and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  }
}
puts $report "Floorplan"
puts $report [format "  die %.3f x %.3f um, %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]
puts $report [format "  core %.0f um2, cells %.0f um2, taps %.0f um2, macros %.0f um2" $core_area $cell_area $tap_area $macro_area]
puts $report [format "  utilization %.1f%%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $report

# Report slack
# Clocks are still ideal, so setup is read at the slow corner and hold only for reference.
proc report_group {title args} {
  puts "report_place: $title"
  report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap slew} {*}$args >> $::report_file
}
set report [open $report_file a]
puts $report "Slack"
close $report
report_worst_slack -max >> $report_file
report_tns -max >> $report_file
report_worst_slack -min >> $report_file
report_tns -min >> $report_file
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $report_file

# Report the worst path of each concern
report_group "stall_q fanout" -from [get_cells u_stall.stall_q*]
report_group "tap broadcast" -from [get_cells u_kernel.broadcast.*]
report_group "SRAM reads" -from [get_cells *.ram]
report_group "SRAM inputs" -to [get_cells *.ram]
report_group "input ports" -from [all_inputs]
report_group "output ports" -to [all_outputs]
report_group "worst" -group_path_count 10 -endpoint_path_count 1
# Write the DEF for the layout picture
write_def [file join $::env(RESULTS_DIR) 3_place.def]
puts "report_place: done"
