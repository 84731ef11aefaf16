Clock tree insertion delay
==========================

The specification allows at most 350 ps of insertion delay and 80 ps of skew
at every register and SRAM clock pin. The first tree (flow run 15) misses the
insertion delay at the slow corner.

Cause
-----

The clock enters at the southwest corner and the tree's root sits at the
centre of its sinks, about 110 um away. The tree builder's own repair puts two
repeaters on that span, so every path spends about 80 ps before the root
buffer. 5,600 of the 6,150 flops sit behind 202 clock gates, and a gated path
then has nine levels: two repeaters, the root, two H-tree levels, a leaf
buffer, the clock gate and two levels under it. The builder balances the
ungated register tree and the gated branches against each other with delay
buffers of about 30 ps each (15 on core_clk), and the padded branches end up
later than the longest natural branch::

   clk (in)                                   14.6
   wire2995/Y (BUFx6f_ASAP7_75t_SL)           40.5
   wire2994/Y (BUFx6f_ASAP7_75t_SL)           80.0
   clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)       129.7
   clkbuf_1_0_0_clk/Y                        163.3
   delaybuf_8_core_clk/Y                     189.2
   delaybuf_9_core_clk/Y                     213.4
   clkbuf_2_1__f_clk/Y                       247.2
   delaybuf_4_core_clk/Y                     292.4
   clkbuf_leaf_41_clk/Y                      331.5
   u_window.shift_register.g_chunk[3].gate.g_x2.icg/GCLK   353.2
   clkbuf_0_..._gated_clock/Y                381.3
   clkbuf_2_0__f_..._gated_clock/Y           413.0
   u_window.shift_register.g_chunk[3].bits[106]/CLK        414.4

Trials
------

Each trial built the tree alone on the stitched database of run 15 (no
repair), with M5 wire parasitics, and read the latency at the slow corner
(earliest early arrival and latest late arrival, so the skew includes the 5%
derates) and at the fast corner.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree options
     - Slow latency (ps)
     - Slow skew (ps)
   * - A
     - flow setting: sink clustering, repair of the root net, BUFx12 LVT
     - 302 to 415
     - 113
   * - B
     - A with clusters of at most 32 sinks within 40 um
     - 302 to 415
     - 113
   * - C
     - B with level balancing
     - 302 to 415
     - 113
   * - D
     - A with the delay-buffer derate at 0
     - 302 to 415
     - 113
   * - E
     - A without the macro insertion delay
     - 257 to 403
     - 146
   * - F
     - A with a BUFx24 root buffer
     - 325 to 417
     - 92
   * - G
     - F without repair of the root net
     - 397 to 498
     - 101

Trial A gave 184 to 256 ps and 72 ps of skew at the fast corner. Options B, C
and D left the tree as it was. A greedy removal of delay buffers, which kept
the spread of late arrivals from widening, found only two buffers to remove and
gained 3 ps, because the latest pins share their delay buffers with early ones.
It was not kept.

A routing trial then kept the clock nets on M5 to M7 at global routing, so
that the routed tree would match its M5 estimate. It made the tree slower: the
latest register arrival at global routing rose from 452 ps to 506 ps, because
every sink now climbs a via stack to M5, and the setup TNS grew from -36.5 ps
to -88.7 ps. It was dropped.

Outcome
-------

The flow keeps trial A with the router free to choose the clock layers. The
insertion delay stays on the pending list with the figure of the routed run.
What limits it is the path from the corner to the root and the nine levels of
the gated branches. A tree of our own with fewer levels (a trunk from the
corner to the gated branches, and clock gates that drive their flops directly)
is the next attempt.
