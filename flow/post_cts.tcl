# After the clock tree

set block [ord::get_db_block]

# Whether a clock net lies on the ungated tree of clk: back through buffers and inverters to the port, past no clock gate
proc ungated_clk_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL"} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input == "NULL" || [$input getNet] == "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Hang each SRAM clock pin on the nearest leaf net of the register tree
# A leaf net is driven by a clock buffer of the ungated tree and clocks scan flops.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
    continue
  }
  set driver "NULL"
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver == "NULL" || $flops == 0 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[ungated_clk_net $net]} {
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list $net $x $y]
  }
}
if {![llength $leaves]} {
  utl::error FLW 920 "No leaf net of the ungated clk tree found for the SRAM clock pins."
}
foreach entry $::alic_sram_clock_pins {
  lassign $entry name old_net
  set iterm [[$block findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] found px py
  set best ""
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  lassign $best net distance
  $iterm connect $net
  puts "post_cts: $name/clk on [$net getName], [expr {$distance / 1000.0}] um from its driver (was $old_net)"
}

# Port budgets follow the tree: read the constraints again with the tree built, then repair
set ::clock_tree_built 1
source constraints/alic_flow.sdc
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
