# Before the clock tree

# Clock wires are estimated on M5, where the tree is routed, in place of the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the registers.
# They are hung on the register tree's leaves once it is built (flow/post_cts.tcl).
set ::alic_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend ::alic_sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::alic_sram_clock_pins] SRAM clock pins taken off the tree"
