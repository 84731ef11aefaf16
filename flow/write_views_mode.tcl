# Block constraints for one mode

set mode $::env(ALIC_VIEWS_MODE)
set views $::env(ALIC_VIEWS_DIR)
puts "write_views: $mode constraints"

# Read the slow corner with its parasitics
# Port budgets name the register nearest the clock's mean arrival, so the tree and its wires are loaded first.
suppress_message STA 1212
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ALIC_VIEWS_DB)
read_spef $views/alic_slow.spef

# Resolve the mode's constraints into one file
set ::clock_tree_built 1
read_sdc constraints/alic_$mode.sdc
write_sdc -no_timestamp $views/alic_$mode.sdc

# Name the generator at the top of the file
set file [open $views/alic_$mode.sdc]
set text [read $file]
close $file
set file [open $views/alic_$mode.sdc w]
puts -nonewline $file "# alic $mode mode, written by flow/write_views_mode.tcl from constraints/alic_$mode.sdc\n$text"
close $file
