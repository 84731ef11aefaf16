Output spread
=============

The release 1.0 timing views hold one clock-to-output table for each output,
and ``write_timing_model`` takes it from the output's latest path. If you
time hold at the block's outputs from these views alone, an output that can
change much sooner than its latest path makes hold look better than it is.
This record measures the earliest and latest change of every output on the
routed database of flow run 23, gives the cause of the spread, and shows
the early views and the integration check that now cover it.

Measurement
-----------

Each corner is read in an OpenROAD session of its own, with the parasitics
that ``flow/write_views.tcl`` extracts, the functional constraints with the
sign-off derates, propagated clocks and 2 fF on every output. The earliest
and latest change count only paths launched by the block's registers, from
the clock edge at the block's clock port. The view column is the release
1.0 timing view's arc at 2 fF, the earlier of its rise and fall, without
derate. A bus gives the earliest and latest of its bits and the largest
spread of one bit.

.. list-table:: Flow run 23 before the change, times in ps
   :header-rows: 1
   :widths: 18 10 10 10 10 10 10 10 10

   * - Output
     - SS earliest
     - SS latest
     - SS spread
     - SS view
     - FF earliest
     - FF latest
     - FF spread
     - FF view
   * - ``eq_valid``
     - 343.7
     - 654.7
     - 310.9
     - 594.3
     - 213.1
     - 414.4
     - 201.3
     - 376.6
   * - ``tim_ready``
     - 386.4
     - 604.0
     - 217.7
     - 561.4
     - 234.7
     - 379.0
     - 144.3
     - 351.3
   * - ``map_ready``
     - 369.2
     - 575.4
     - 206.2
     - 532.2
     - 225.5
     - 362.2
     - 136.7
     - 334.1
   * - ``fft_ready``
     - 390.0
     - 540.0
     - 150.0
     - 492.9
     - 239.9
     - 331.2
     - 91.3
     - 308.2
   * - ``ring_out_valid``
     - 222.7
     - 327.2
     - 104.5
     - 275.6
     - 121.1
     - 178.5
     - 57.4
     - 157.4
   * - ``scan_out[7:0]``
     - 395.5
     - 603.5
     - 102.2
     - 427.1
     - 219.9
     - 365.8
     - 56.0
     - 231.6
   * - ``eq_i[15:0]``
     - 351.6
     - 425.7
     - 63.1
     - 380.1
     - 216.8
     - 258.7
     - 36.6
     - 234.9
   * - ``eq_q[15:0]``
     - 348.3
     - 430.3
     - 64.0
     - 372.8
     - 216.2
     - 260.9
     - 36.6
     - 232.2
   * - ``eq_index[11:0]``
     - 345.6
     - 419.8
     - 65.1
     - 370.3
     - 215.0
     - 256.5
     - 37.1
     - 231.5
   * - ``eq_sos``
     - 348.6
     - 411.6
     - 63.1
     - 376.9
     - 216.2
     - 253.0
     - 36.8
     - 234.5
   * - ``ring_out_data[51:0]``
     - 207.2
     - 280.9
     - 47.2
     - 205.8
     - 112.2
     - 151.5
     - 24.4
     - 115.0

The widest spread is 310.9 ps at SS and 201.3 ps at FF, on ``eq_valid``.
Its earliest change comes 250.6 ps sooner at SS than the view's arc, and
163.5 ps sooner at FF. With the top's own 5% derate on the view, the
integration check below finds 228.4 and 148.8 ps.

Cause
-----

Five outputs pass through a gate after their last register, so that each
drops as soon as its reset asserts.

.. code-block:: systemverilog

   assign eq_valid = eq_valid_q & ~core_reset;            // output_stage.sv
   assign fft_ready = ready_q & ~core_reset;              // group_former.sv
   assign map_ready = unit_map_ready & ~core_reset;       // alic.sv
   assign tim_ready = unit_tim_ready & ~core_reset;       // alic.sv
   assign ring_out_valid = out_valid && !ring_reset;      // ring_node.sv

Each of them has two launching registers. The port register sits beside
the pin and gives the earliest change. The reset comes from the second flop
of its synchronizer (``u_core_reset_core`` or ``u_ring_reset_ring``), which
is clocked later, through the test-mode bypass gate of ``reset_sync``, and
the core reset then crosses the core through two placement buffers. The two
paths of ``eq_valid`` at SS are the following.

.. code-block:: text

   earliest                                                        latest
   238.1  u_output.eq_valid_q/CLK (SDFHx1)             306.5  u_core_reset_core.second_stage/CLK (DFFASRHQNx1)
   294.6  u_output.eq_valid_q/QN                       387.6  u_core_reset_core.second_stage/QN
                                                       441.3  _43583_/Y (AO21x2, test-mode bypass)
                                                       486.1  place2006/Y (BUFx6f)
                                                       565.5  place2005/Y (BUFx5)
   309.2  _43584_/Y (NOR2x1)                           612.2  _43584_/Y (NOR2x1)
   343.7  eq_valid                                     654.7  eq_valid

Every other output comes from its register through a port buffer, and its
earliest and latest change follow the same path. They still differ, for
three reasons. The sign-off derates take 5% off and add 5% to the clock and
data, which the views leave to the top's own derate. The kit's Liberty gives
each input pin a capacitance range, and the min analysis takes its lower
end, so the clock tree and the output nets switch faster. Without derates
this alone puts the same edge up to 29.2 ps apart at SS (``scan_out[0]``)
and 15.7 ps at FF. Rise and fall differ by up to 19.1 ps, and the views
carry both edges. The scan outputs spread most, because theirs are the
longest register paths to a pin (up to 603.5 ps at SS), and both the derate
and the capacitance ranges grow with the path.

Fix
---

The RTL stays as it is. ``flow/write_views.tcl`` now writes an early view
for each corner, ``alic_slow_early.lib`` and ``alic_fast_early.lib``, in the
same session as the timing view. ``write_timing_model`` takes only the
latest path of an output, so the early view is derived from the timing
view. Each clock-to-output table of the early view is the timing view's
table moved by the output's spread, from its latest to its earliest change,
for rise and fall apart.

This rests on how ``write_timing_model`` builds a table. It times each
output without derates and port loads, and adds the load dependence of the
output's driver to the latest change. The early and the latest path of an
output end in the same driver, so the move keeps that load dependence. The
script times both changes in the same way, without derates and port loads
and with paths from input ports left out, and it fails unless the latest
change matches the timing view's table at the pin's own load within 1 ps.
On flow run 23 it matched within 0.00 ps at both corners. The output slews,
the clock tree arcs, the input setup and hold arcs, the area and the leakage
of the early view are those of the timing view, and its library is named
``alic_slow_early`` or ``alic_fast_early``, with the same cell ``alic``.

You read the early view with ``read_liberty -min`` and the timing view with
``read_liberty -max`` (*Integration*, section Hand-off views). The timing
views of flow run 23 come out byte for byte as in release 1.0, and two
builds of the early views from the same database are byte-identical.

.. list-table:: Flow run 23 after the change, the views' arcs at 2 fF in ps
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Output
     - SS early view
     - SS timing view
     - FF early view
     - FF timing view
   * - ``eq_valid``
     - 344.7
     - 603.2
     - 216.3
     - 385.5
   * - ``tim_ready``
     - 396.3
     - 561.6
     - 242.3
     - 355.0
   * - ``map_ready``
     - 377.0
     - 533.4
     - 232.0
     - 338.4
   * - ``fft_ready``
     - 398.8
     - 499.4
     - 247.0
     - 308.8
   * - ``ring_out_valid``
     - 209.0
     - 283.4
     - 117.7
     - 159.4
   * - ``scan_out[7:0]``
     - 407.4
     - 562.3
     - 222.5
     - 343.1
   * - ``eq_i[15:0]``
     - 359.8
     - 392.1
     - 223.7
     - 240.4
   * - ``eq_q[15:0]``
     - 352.5
     - 396.4
     - 221.0
     - 242.8
   * - ``eq_index[11:0]``
     - 350.5
     - 387.4
     - 220.2
     - 238.7
   * - ``eq_sos``
     - 356.8
     - 379.4
     - 223.2
     - 235.3
   * - ``ring_out_data[51:0]``
     - 192.4
     - 239.4
     - 108.4
     - 133.4

The early view gives the earliest of the bits and both edges, and the timing
view the latest.

Integration check
-----------------

The check now reads both views of each corner with ``-max`` and ``-min`` and
compares the earliest change of all 110 outputs at the top with the block's
own, within the 45 ps it allows at setup. On the release 1.0 views, copied
with the database of flow run 23, it fails at both corners. Without an early
view the top reads the timing view alone, as those views were meant to be
read.

::

   check_top: FAIL no alic_slow_early.lib, the latest view times hold as well
   check_top: FAIL eq_valid min differs by 228.4 ps, more than 45.0 ps
   check_top: FAIL fft_ready min differs by 82.3 ps, more than 45.0 ps
   check_top: FAIL map_ready min differs by 140.0 ps, more than 45.0 ps
   check_top: FAIL ring_out_valid min differs by 49.3 ps, more than 45.0 ps
   check_top: FAIL tim_ready min differs by 149.6 ps, more than 45.0 ps
   check_top: 110 outputs at hold, largest difference 228.4 ps
   check_top: FAIL slow, 6 problems
   check_top: FAIL no alic_fast_early.lib, the latest view times hold as well
   check_top: FAIL eq_valid min differs by 148.8 ps, more than 45.0 ps
   check_top: FAIL fft_ready min differs by 55.1 ps, more than 45.0 ps
   check_top: FAIL map_ready min differs by 93.9 ps, more than 45.0 ps
   check_top: FAIL tim_ready min differs by 100.5 ps, more than 45.0 ps
   check_top: 110 outputs at hold, largest difference 148.8 ps
   check_top: FAIL fast, 5 problems
   integration: FAIL

On the views of the same database with the early views it passes.

::

   check_top: 270 signal pins in the LEF, 270 in alic_slow_early.lib
   check_top: eq_valid             min       343.7      338.2      -5.6
   check_top: fft_ready            min       390.0      384.6      -5.4
   check_top: map_ready            min       369.2      370.4       1.2
   check_top: ring_out_data[20]    min       235.6      213.3     -22.3
   check_top: ring_out_valid       min       222.7      203.7     -19.0
   check_top: tim_ready            min       386.4      387.6       1.3
   check_top: 110 outputs at hold, largest difference 22.3 ps
   check_top: PASS slow
   check_top: 270 signal pins in the LEF, 270 in alic_fast_early.lib
   check_top: eq_valid             min       213.1      213.5       0.4
   check_top: fft_ready            min       239.9      242.0       2.2
   check_top: map_ready            min       225.5      226.4       0.9
   check_top: ring_out_data[20]    min       128.0      120.2      -7.8
   check_top: ring_out_valid       min       121.1      116.3      -4.8
   check_top: tim_ready            min       234.7      236.2       1.5
   check_top: 110 outputs at hold, largest difference 7.8 ps
   check_top: PASS fast
   integration: PASS

The named ports keep their figures of release 1.0, with a largest
difference of 37.0 ps at SS and 17.7 ps at FF. The ring outputs change up
to 22.3 ps sooner at the top than in the block, which is on the safe side
for hold. The block's sign-off puts the board's driving cell on
``ring_clk``, about 20 ps at SS, and the views leave that to the top.

On 4 threads of a shared machine, ``flow/write_views.sh`` took 3 min 21 s
to 5 min 23 s for the whole set, and the integration check 2 min 43 s to
4 min 12 s.

Release 1.1
-----------

The views of flow run 25 (committed under views/) and of the release run 26
carry the spread in their early views. The table gives the largest move
from a timing view's clock-to-output table to the early view's, over rise,
fall and every load, under the model's conditions (no derate, no port
load). The gated outputs lead, and every other output moves by 13.0 to
26.4 ps at SS and 6.3 to 15.2 ps at FF, the scan outputs widest.

.. list-table:: Early views of flow run 25, move in ps
   :header-rows: 1
   :widths: 40 30 30

   * - Output
     - SS
     - FF
   * - ``eq_valid``
     - 275.1
     - 186.8
   * - ``tim_ready``
     - 173.3
     - 117.2
   * - ``map_ready``
     - 159.7
     - 108.3
   * - ``fft_ready``
     - 87.0
     - 48.2
   * - ``ring_out_valid``
     - 77.4
     - 41.6
   * - Every other output
     - 13.0 to 26.4
     - 6.3 to 15.2

On run 25 the integration check found hold at all 110 outputs within
22.4 ps of the block at SS and 7.4 ps at FF, and the named ports within
36.8 and 18.9 ps.
