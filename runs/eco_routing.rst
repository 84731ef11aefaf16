ECO on the routed database
==========================

The first whole sign-off run (on flow run 16) left five misses that a small
edit of the routed block should close: two scan inputs without a port buffer
(``scan_in[3]``, ``scan_in[4]``) and the hold miss behind ``scan_in[3]``
(-11.8 ps at SS), ten pins up to 7 ps over the 320 ps slew limit, one port
register 1.5 ps over the 5% port skew (``u_transmit.u_tx_packer.fill_q[13]``,
whose clock leaf also carries the tx1 SRAM's clock pin), and one M4 spacing
marker beside the pins of ``u_kernel.kern_b.ram``.

Run 17 added an ``eco`` stage (commit 5eafee8) that starts from the routed
and filled database, extracts it, removes the fillers, makes the edits in an
incremental global route (two port buffers, one clock pin moved to the
nearest other leaf, ``repair_design``, ``repair_timing -hold``), legalizes
only the new and resized cells, destroys the wires of the 76 touched nets and
runs the detailed router again. The edits themselves behaved as expected::

   worst slack max -24.54
   worst slack min -9.33
   eco: buffering scan_in[3] at (15.66, 0.042)
   eco: buffering scan_in[4] at (15.756, 0.042)
   eco: ...fill_q[13]$_SDFFE_PP0P_/CLK from clknet_leaf_24_clk_regs to clknet_leaf_25_clk_regs
   [INFO RSZ-0032] Inserted 36 hold buffers.
   eco: 76 nets to reroute

The detailed router then read guides for every net and routed the whole
block again over its existing wires::

   [INFO DRT-0157] Number of guides:     388234
   Completing 20% with 0 violations.
   Completing 30% with 411013 violations.
   Completing 50% with 411013 violations.

Its first iteration alone would have taken about 45 minutes, and the full
routing of run 16 had taken 127 minutes, so the run was stopped.

A second attempt, on the same database with the same edits, cleared the
guides of every net that keeps its wires before the detailed router started,
so that only the touched nets had guides::

   eco: 76 nets to reroute
   eco: guides cleared on 44259 nets that keep their wires
   [INFO DRT-0157] Number of guides:     672
   Completing 20% with 0 violations.
   Completing 30% with 411025 violations.

The marker count was the same as in the first attempt, so the markers do not
come from nets routed again over their old wires. Their cause was not found
before the run was stopped. The stage was taken out of the flow, and the five
misses stay on the pending list. The next attempt is to read the markers of
the first iterations (the router's report at an early iteration) before
changing the script again.
