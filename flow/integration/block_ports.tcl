# Port times of the routed block

set corner $::env(ALIC_CORNER)
set views $::env(ALIC_VIEWS_DIR)
puts "block_ports: $corner corner of $::env(ALIC_VIEWS_DB)"

# Read the block as sign-off times it
suppress_message STA 1212
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ALIC_VIEWS_DB)
read_spef $views/alic_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/alic_func.sdc
set_propagated_clock [all_clocks]

# Record each named port's latest and earliest required time (inputs) or latest arrival (outputs)
# Times count from the clock edge at the block's clock port, as in the timing views.
source flow/integration/port_times.tcl
set file [open $::env(ALIC_BLOCK_TIMES) w]
foreach port $::env(ALIC_PORTS) {
  set object [get_ports $port]
  set direction [get_property $object direction]
  foreach side {max min} {
    if {$direction eq "output" && $side eq "min"} continue
    puts $file [list $port $side [port_time $object $direction $side]]
  }
}
close $file
puts "block_ports: wrote $::env(ALIC_BLOCK_TIMES)"

# Record every output's earliest change
set file [open $::env(ALIC_BLOCK_OUTPUTS) w]
foreach {port time} [output_times [all_outputs] min] {
  puts $file [list $port min $time]
}
close $file
puts "block_ports: wrote $::env(ALIC_BLOCK_OUTPUTS)"
