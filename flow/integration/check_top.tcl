# Integration check of the alic views

set corner $::env(ALIC_CORNER)
set views $::env(ALIC_VIEWS_DIR)
set margin $::env(ALIC_MARGIN_NS)
set failures 0

proc fail {message} {
  puts "check_top: FAIL $message"
  incr ::failures
}

# Read the kit, the block's abstract and timing views, and the top
puts "check_top: $corner corner, views in $views"
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach vt {R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $views/alic.lef
suppress_message STA 1212
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}

# Read the latest view for setup and the early view for hold, as a chip reads them
# Without an early view the check fails, but the latest view then serves both, so that the hold comparison below
# still runs and shows what the missing view costs.
set late_view $views/alic_$corner.lib
set early_view $views/alic_${corner}_early.lib
set lib_files [list $late_view]
if {[file exists $early_view]} {
  read_liberty -max $late_view
  read_liberty -min $early_view
  lappend lib_files $early_view
} else {
  fail "no [file tail $early_view], the latest view times hold as well"
  read_liberty $late_view
}
read_verilog $::env(ALIC_TOP)
link_design alic_top

# Constrain the top like the block's functional mode
# The timing view is written without on-chip variation, so the top derates it like any cell, as a chip does.
create_clock -name core_clk -period 889 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_load 2 [get_nets -of_objects [get_pins -filter "direction == output" u_alic/*]]

# Compare the abstract's pins with the timing view's
set master [[ord::get_db] findMaster alic]
set lef_pins {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  lappend lef_pins [$term getName]
}
foreach lib_file $lib_files {
  set file [open $lib_file]
  set lib_text($lib_file) [read $file]
  close $file
  set lib_pins {}
  foreach {match name} [regexp -all -inline {\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $lib_text($lib_file)] {
    if {$name ni {VDD VSS}} {
      lappend lib_pins $name
    }
  }
  set lib_name [file tail $lib_file]
  foreach name $lef_pins {
    if {$name ni $lib_pins} {
      fail "pin $name is in the LEF and not in $lib_name"
    }
  }
  foreach name $lib_pins {
    if {$name ni $lef_pins} {
      fail "pin $name is in $lib_name and not in the LEF"
    }
  }
  puts "check_top: [llength $lef_pins] signal pins in the LEF, [llength $lib_pins] in $lib_name"
}

# Require timing on every pin
# Scan enable and test mode are held low in the functional view, and the resets have no hold check in the block.
source flow/integration/port_times.tcl
set static {scan_en test_mode}
set clocks {clk ring_clk}
set no_hold {rst_n ring_rst_n}
set clock_pins [get_pins {u_alic/clk u_alic/ring_clk}]
set timed 0
foreach name $lef_pins {
  if {$name in $static || $name in $clocks} continue
  set pin [get_pins u_alic/$name]
  set direction [get_property $pin direction]
  foreach side {max min} {
    if {$side eq "min" && $name in $no_hold} continue
    set time [port_time $pin $direction $side $clock_pins]
    if {![string is double -strict $time]} {
      fail "u_alic/$name has no $side path ($time)"
    } else {
      incr timed
    }
  }
}
puts "check_top: $timed pin checks timed"

# Require every endpoint of the top constrained
set unconstrained [sta::with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }]
set unconstrained_lines [regexp -all -line {^\s+\S} $text]
if {$unconstrained_lines} {
  fail "unconstrained endpoints at the top:\n$text"
} else {
  puts "check_top: no unconstrained endpoint"
}

# Compare the combinational arcs with the listed ones
# The list must match exactly, so that an arc that is taken out shows here as well as one that appears.
set found {}
foreach lib_file $lib_files {
  set pin ""
  foreach line [split $lib_text($lib_file) \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {related_pin\s*:\s*"?([^";]+)"?} $line -> name]} {
      set related $name
    } elseif {[regexp {timing_type\s*:\s*combinational} $line]} {
      lappend found "$related $pin"
    }
  }
}
set listed {}
set file [open flow/integration/combinational_arcs.txt]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend listed [join $line " "]
}
close $file
foreach arc [lsort -unique $found] {
  if {$arc ni $listed} {
    fail "combinational arc [join $arc { -> }] is not listed"
  }
}
foreach arc $listed {
  if {$arc ni $found} {
    fail "listed combinational arc [join $arc { -> }] is not in the view"
  }
}
puts "check_top: [llength [lsort -unique $found]] combinational arcs, [llength $listed] listed"

# Compare a port's time at the top with the block's own
proc compare_time {name side block view} {
  if {![string is double -strict $block] || ![string is double -strict $view]} {
    fail "$name $side: block $block, view $view"
    return 0.0
  }
  set difference [expr {$view - $block}]
  puts [format "check_top: %-20s %-4s %10.1f %10.1f %9.1f" $name $side $block $view $difference]
  if {abs($difference) > $::margin * 1000.0} {
    fail "$name $side differs by [format %.1f $difference] ps, more than [expr {$::margin * 1000.0}] ps"
  }
  return [expr {abs($difference)}]
}

# Read the block's times
proc read_block_times {path} {
  if {![file exists $path]} {
    fail "no block times in $path"
    return {}
  }
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

# Compare the named ports with the block's own timing
# Inputs are compared at setup and hold, outputs at their latest change here and at their earliest change below.
puts [format "check_top: %-20s %-4s %10s %10s %9s" port side block_ps view_ps diff_ps]
set worst 0.0
foreach line [read_block_times $::env(ALIC_BLOCK_TIMES)] {
  lassign $line name side block
  set pin [get_pins u_alic/$name]
  set direction [get_property $pin direction]
  set view [port_time $pin $direction $side $clock_pins]
  set worst [expr {max($worst, [compare_time $name $side $block $view])}]
}
puts [format "check_top: largest difference %.1f ps" $worst]

# Compare every output's earliest change with the block's own
# The early view gives hold at the chip. A view that shows an output changing later than the block does is
# optimistic there, so every output is compared, not only the named ones.
set output_pins [get_pins -filter "direction == output" u_alic/*]
set view_times [output_times $output_pins min $clock_pins]
set block_lines [read_block_times $::env(ALIC_BLOCK_OUTPUTS)]
if {[llength $block_lines] != [llength $output_pins]} {
  fail "[llength $block_lines] outputs timed in the block, [llength $output_pins] at the top"
}
puts [format "check_top: %-20s %-4s %10s %10s %9s" output side block_ps view_ps diff_ps]
set worst 0.0
foreach line $block_lines {
  lassign $line name side block
  if {[dict exists $view_times u_alic/$name]} {
    set view [dict get $view_times u_alic/$name]
  } else {
    set view "none"
  }
  set worst [expr {max($worst, [compare_time $name $side $block $view])}]
}
puts [format "check_top: %d outputs at hold, largest difference %.1f ps" [llength $block_lines] $worst]

if {$failures} {
  puts "check_top: FAIL $corner, $failures problems"
  exit 1
}
puts "check_top: PASS $corner"
