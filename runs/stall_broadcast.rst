Stall tree and tap broadcast
============================

Two nets of the block reach every lane in the same cycle: the registered
stall (``u_stall.stall_q``), which reaches the clock-gate enables across the
datapath, and the 24-bit tap broadcast register of the kernel unit
(``u_kernel.broadcast.q``), which feeds the multipliers of all eight lanes.
Both must meet setup at the slow corner on the routed layout, and neither may
be covered by a timing exception.

The check is ``make stall-broadcast`` (``flow/check_stall_broadcast.tcl``).
It reads the signed-off database with its extracted SPEF at SS and the
functional constraints, finds the stall register by name among the
registers, and takes as broadcast registers every kernel unit register with
a timed path into a lane register. It reports the worst setup path of each,
fails on negative slack, and then reads back every ``set_false_path``,
``set_multicycle_path``, ``set_max_delay``, ``set_min_delay`` and
``set_disable_timing`` of the written constraints and fails if one names a
pin, cell or net of either register or of the buffer tree behind it, or
covers the whole core clock.

Flow run 16
-----------

The query finds the stall register with six buffers in its tree, and exactly
the 24 bits ``u_kernel.broadcast.q[0]`` to ``q[23]`` as the registers that
drive the 1,984 lane registers. None of the nine exceptions of the functional
mode touches them.

::

   check_stall_broadcast: stall register u_stall.stall_q$_SDFF_PP0_, 6 buffers, 81 pins in its tree
   check_stall_broadcast: 24 kernel unit registers drive the 1984 lane registers:
   check_stall_broadcast: stall tree: worst setup slack 81.2 ps to g_lane[5].u_lane.accumulator.g_chunk[0].gate.g_x2.icg/ENA
   check_stall_broadcast: tap broadcast: worst setup slack 65.1 ps to g_lane[3].u_lane.products.g_chunk[4].bits[153]$_DFF_P_/D
   check_stall_broadcast: 9 exceptions read back, 0 on the stall or broadcast trees
   check_stall_broadcast: PASS

.. list-table::
   :header-rows: 1
   :widths: 22 40 18 20

   * - Path
     - Worst endpoint
     - Setup slack
     - Launch, capture clock
   * - Stall tree
     - ``g_lane[5].u_lane.accumulator.g_chunk[0]`` clock gate, ENA
     - 81.2 ps
     - 376 ps, 237 ps
   * - Tap broadcast
     - ``g_lane[3].u_lane.products.g_chunk[4].bits[153]``, D
     - 65.1 ps
     - 356 ps, 293 ps

The stall path crosses two levels of placement buffers, and a third of its
delay is the register's own output into seven loads::

   u_stall.stall_q$_SDFF_PP0_/CLK (SDFHx3)                       375.95
   u_stall.stall_q$_SDFF_PP0_/QN (SDFHx3)        fanout 7         558.56
   _60135_/Y (INVx2)                                              602.58
   place2205/Y (BUFx3)                           fanout 6         651.15
   place2204/Y (BUFx3)                           fanout 10        736.11
   _59214_/Y (NOR2x1)                                             781.09
   place1818/Y (BUFx2)                                            842.53
   place1817/Y (BUFx2)                           fanout 11        934.39
   g_lane[5]...gate.g_x2.icg/ENA (ICGx2)                          965.27
   required (setup 61.4 ps at the clock gate)                    1046.50
   slack                                                          81.23

The tap bit spends 275 ps on its way into the lanes' multiplier rows, of
which 140 ps are one BUFx2 driving twelve loads::

   u_kernel.broadcast.q[15]$_SDFF_PN0_/CLK                        355.93
   u_kernel.broadcast.q[15]$_SDFF_PN0_/QN (SDFHx1)                504.82
   _49702_/Y (INVx4)                                              581.52
   place1886/Y (BUFx5)                           fanout 35        639.67
   place1885/Y (BUFx2)                           fanout 12        780.42
   ... six gates of the partial product and adder                1078.49
   required (setup 25.0 ps)                                       1143.54
   slack                                                          65.05

Both launch clocks are 60 to 140 ps later than the capture clocks. The check
therefore follows any change of the tree, not only of the data path.

Flow run 23
-----------

On the release run the check passed with more margin on both paths::

   check_stall_broadcast: stall register u_stall.stall_q$_SDFF_PP0_, 6 buffers, 85 pins in its tree
   check_stall_broadcast: 24 kernel unit registers drive the 1984 lane registers:
   check_stall_broadcast: stall tree: worst setup slack 132.8 ps to u_output.g_bank[1].sums.g_chunk[1].gate.g_x1.icg/ENA
   check_stall_broadcast: tap broadcast: worst setup slack 148.9 ps to g_lane[5].u_lane.products.g_chunk[4].bits[69]$_DFF_P_/D
   check_stall_broadcast: 9 exceptions read back, 0 on the stall or broadcast trees
   check_stall_broadcast: PASS

Failing case
------------

With a scratch copy of the constraints that shortens the core clock to
600 ps and adds ``set_false_path -through`` on the stall register's QN pin,
the check fails on both counts, and the false path also leaves the stall
tree without a timed path::

   check_stall_broadcast: FAIL stall tree: no constrained path
   check_stall_broadcast: tap broadcast: worst setup slack -223.9 ps to g_lane[3].u_lane.products.g_chunk[4].bits[153]$_DFF_P_/D
   check_stall_broadcast: FAIL tap broadcast: negative slack
   check_stall_broadcast: FAIL set_false_path touches u_stall.stall_q$_SDFF_PP0_/QN: set_false_path     -through [get_pins {u_stall.stall_q$_SDFF_PP0_/QN}]
   check_stall_broadcast: 10 exceptions read back, 1 on the stall or broadcast trees
   check_stall_broadcast: FAIL 3 problems

Not checked
-----------

Hold is not part of this check, and it reads the slow corner only. Sign-off
covers both for every path.
