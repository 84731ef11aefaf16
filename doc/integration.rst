Integration
===========

``alic`` is a flat hard block on ASAP7 that sits between the downstream 4K
FFT and the equalizer, with a second input from the upstream OFDMA mapper and
the timing unit, and a node on the chip's control ring. It runs on a
1.125 GHz core clock and a 100 MHz ring clock, which are asynchronous to each
other, and contains six SRAM macros. This page lists what you need to place
it on the chip. The port list and the register map are in *Interface*, and
the design itself is in *Specification*.

Hand-off views
--------------

``make views`` writes the hand-off set into ``build/views/`` from the routed
block. Each timing view is written in an OpenROAD session of its own, because
with both corners loaded the fast view takes the slow clock-to-output delays.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - View
     - File
     - Note
   * - Layout
     - ``6_final.gds``
     - Routed block, with the SRAM macros as black boxes of their LEF
   * - Abstract
     - ``alic.lef``
     - Signal pins on M4 and M5 at the edges, supply pins on M9
   * - Timing models
     - ``alic_slow.lib``, ``alic_fast.lib``
     - SS for setup, FF for hold, both from the functional constraints
   * - Netlist
     - ``6_final.v``
     - Final netlist with scan
   * - Parasitics
     - ``6_final.spef``
     - Extracted from the routed block with the kit's one set of RC rules
   * - Constraints
     - ``6_final.sdc``
     - The flow's constraints with the tree built. The sign-off modes are
       ``constraints/alic_func.sdc`` and ``constraints/alic_shift.sdc``

The timing models count the board driver of the functional constraints
(``BUFx2_ASAP7_75t_R``) into every input arc, about 25 ps. Hold at the chip
level therefore reads slightly better from the models than from flat timing.

The Python reference model in ``model/`` and the run records in ``runs/``
are part of the hand-off too.

Clocks and resets
-----------------

Provide ``clk`` from the modem's clock generator at the southwest corner of
the block, and ``ring_clk`` from the control ring. Their periods in each mode
are given in *Specification*, section Clocks and modes. In scan shift both
pins take the 5 ns tester clock. The block treats the two clocks as
asynchronous, so no phase relation between them is needed.

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and asynchronous, may be asserted at any time for any length, and
may be used alone. The block drives every ready low while the logic behind it
is in reset. What each reset does at the ports is specified in *Interface*,
section Resets. Note that the timing unit and the mapper must restart with
every core reset (see Obligations of the neighbouring blocks).

Port timing
-----------

The budgets are the delays outside the block, in functional mode, counted
from the mean clock arrival at the block's port registers. Hold is checked
with zero outside delay.

.. list-table::
   :header-rows: 1
   :widths: 16 40 10 12 10 12

   * - Interface
     - Ports
     - Edge
     - Clock
     - Input
     - Output
   * - FFT
     - ``fft_valid``, ``fft_i``, ``fft_q``, ``fft_index``, ``fft_sos``,
       ``fft_ready``
     - West
     - ``core_clk``
     - 356 ps
     - 356 ps
   * - Equalizer
     - ``eq_ready``, ``eq_valid``, ``eq_i``, ``eq_q``, ``eq_index``,
       ``eq_sos``
     - East
     - ``core_clk``
     - 400 ps
     - 400 ps
   * - Mapper
     - ``map_valid``, ``map_i``, ``map_q``, ``map_index``, ``map_sos``,
       ``map_ready``
     - North
     - ``core_clk``
     - 489 ps
     - 489 ps
   * - Timing unit
     - ``tim_valid``, ``tim_word``, ``tim_ready``
     - North
     - ``core_clk``
     - 489 ps
     - 489 ps
   * - Ring
     - ``ring_in_*``, ``ring_out_*``
     - South
     - ``ring_clk``
     - 5 ns
     - 5 ns
   * - Scan
     - ``scan_in``, ``scan_out``
     - South
     - chain's clock
     - 40%
     - 40%

``fft_ready`` depends combinationally on ``fft_index`` and ``fft_sos``
inside the block, which leaves 150 ps for that path between the two 356 ps
budgets. Keep the FFT's launch of ``fft_index`` and its capture of
``fft_ready`` within their budgets, because the block has no slack to give
back. Every other port is registered next to its pin. The constraints assume
``BUFx2_ASAP7_75t_R`` driving every input and 2 fF on every output (see
*Specification*, section Port drivers and loads). If your drivers or loads
are different, the block has to be timed again with yours.

The scan ports get 40% of their chain's clock outside the block, which is
2 ns in shift. ``scan_en`` and ``test_mode`` are constant in each mode and
have no budget. The resets are asynchronous, and the block bounds their paths
to the synchronizers itself.

Ring node number
----------------

The node number ``NODE`` (4 bits, 1 by default) is a parameter of ``alic``.
Every node on the ring must have its own number. The hand-off views are built
with the default, so if the chip needs another number you must rebuild the
block with it before you use the views.

Obligations of the neighbouring blocks
--------------------------------------

The block relies on the following behaviour of the blocks around it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Block
     - Obligation
   * - FFT
     - Beats of a symbol in ascending index order, the first with
       ``fft_sos`` high
   * - Mapper
     - Points of a symbol in strictly ascending ``map_index`` order, the first
       with ``map_sos`` high. A symbol with no point in the band is sent as
       one zero point. The last symbol of every burst ends with a point at
       index 2047 (a zero point where it has no data). After a core reset,
       the next point sent is the first point of a new symbol
   * - Timing unit
     - One word for every downstream symbol, in symbol order, sent without
       waiting for the mapper. The first word after a core reset belongs to
       the first downstream symbol whose ``fft_sos`` beat is accepted after
       the reset, and upstream numbering restarts at 0 with the first symbol
       that the mapper sends after the reset. Numbers run modulo 4 across
       bursts. A word with neither symbol present carries the number of the
       next upstream symbol to start. From one word to the next the number
       moves forward by at most two (``d`` of 0 to 2 in *Interface*, section
       Timing word). Bit 13 is written 0
   * - Software
     - The kernel and descriptor tables are loaded after power-up before
       cancellation is first enabled. Tables are written only while
       ``CONTROL`` bit 0 and ``STATUS.APPLIED`` are both 0

A word whose number lies behind the symbols already released is reported
through the ``RELEASED`` status bit and gives zero leakage for its symbol (see
*Interface*, section Timing word).

Power
-----

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the block's grid.
Connect the chip grid to them along their length. The block keeps its own
static IR drop within 3% of the supply on each rail, counted from its M9
pins, with its SRAMs at 4, 2 and 1 mW (see *Specification*, section Power
grid). The chip grid's drop down to those pins adds to this, so it must come
out of the chip's own share of the supply tolerance. The block routes signals
on M1 to M7, and M8 and M9 carry its power mesh.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Port
     - Mode value
     - Use
   * - ``scan_en``
     - 0 in ``func``, 1 in ``shift``
     - Selects the scan input of every flop and opens every clock gate
   * - ``test_mode``
     - 0 in ``func``, 1 in ``shift``
     - Bypasses the reset synchronizers, so ``rst_n`` and ``ring_rst_n`` act
       directly
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     -
     - Chains 0 to 6, on ``clk``
   * - ``scan_in[7]``, ``scan_out[7]``
     -
     - Chain 7, on ``ring_clk``

Every scan flop inverts the shifted data, so a chain of odd length delivers
its input inverted. The chain lengths are those of the final netlist. The
reset-synchronizer flops and the SRAMs are not scanned.

Estimates
---------

The kit's SRAM views are typical-only. Every figure that depends on them is
therefore an estimate: the SRAM timing, which carries a 10% derate in the
constraints, the power of the SRAMs, taken as 4 mW per 256x128, 2 mW per
256x64 and 1 mW per 256x32 macro, and the static IR drop that follows from
that power. The timing models at SS and FF contain the same estimate for
every path through an SRAM.
