# Procedures shared by the ECO's edit and route steps

proc setting {name default} {
  if {[env_var_exists_and_non_empty $name]} {
    return $::env($name)
  }
  return $default
}

# Extract the routed parasitics into a SPEF file
# The extractor orders each net's wire into long paths and drops the router's patch rectangles, so a database
# must never be written after it in the same session.
proc extract_spef {tag} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco_$tag.spef
}

# Read the parasitics for each corner
# Each corner reads the file by name: read once for all, the fast corner's hold came out a few ps off sign-off's.
proc read_parasitics {tag} {
  set spef $::env(RESULTS_DIR)/5_4_eco_$tag.spef
  if {![file exists $spef]} {
    puts "eco: FAIL no parasitics in $spef"
    exit 1
  }
  foreach corner [setting CORNERS ""] {
    read_spef -corner $corner $spef
  }
}

# Report slack at each corner and the electrical misses
# The fanout count is left out because it crashes OpenSTA (CheckFanouts) on this database.
proc report_misses {tag} {
  set misses [dict create setup 0 hold 0]
  foreach corner [setting CORNERS ""] {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts [format "eco: %s %s worst setup slack %.2f hold slack %.2f" $tag $corner $setup $hold]
    dict set misses setup [expr {min([dict get $misses setup], $setup)}]
    dict set misses hold [expr {min([dict get $misses hold], $hold)}]
  }
  dict set misses slew [sta::max_slew_violation_count]
  dict set misses capacitance [sta::max_capacitance_violation_count]
  puts "eco: $tag max slew [dict get $misses slew], max capacitance [dict get $misses capacitance] violations"
  report_check_types -max_slew -max_capacitance -violators
  return $misses
}

# Nets named by the markers of a detailed-route report
proc marker_nets {path} {
  set names {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[string match "*srcs:*" $line]} {
      foreach word [lrange [split [string trim $line] " "] 1 end] {
        if {[string match net:* $word]} {
          lappend names [string range $word 4 end]
        }
      }
    }
  }
  close $file
  return [lsort -unique $names]
}

proc marker_count {path} {
  set file [open $path]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

