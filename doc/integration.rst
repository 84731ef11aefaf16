Integration
===========

``alic`` is a flat hard block on ASAP7 that sits between the 4K FFT and the
equalizer of the downstream path. It takes a second input from the upstream
OFDMA mapper and the timing unit, and it is a node on the chip's control
ring. The core runs on ``clk`` at 1.125 GHz (889 ps), and the ring node on
``ring_clk`` at 100 MHz. The two clocks are asynchronous. The block contains
six SRAM macros, and flow run 16 placed 44,075 cells around them. The ports and the register
map are given in *Interface*, and the design in *Specification*.

Figures measured on the layout name the flow run that they come from. Each
of them sits in a table row of its own, so that it can be replaced when the
block is built again.

Placing the block
-----------------

The outline is frozen at 212.544 by 106.272 um. The standard-cell rows start
2.16 um inside the west, south and east edges and end 2.592 um inside the
north edge. The signal pins sit on the four edges by interface.

.. list-table::
   :header-rows: 1
   :widths: 10 44 8 8 30

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span in flow run 16
   * - West
     - ``fft_*``
     - 47
     - M4
     - y = 54.336 to 60.600 um
   * - East
     - ``eq_*``
     - 47
     - M4
     - y = 85.056 to 100.632 um
   * - North
     - ``map_*``, ``tim_*``
     - 48
     - M5
     - x = 58.560 to 110.424 um
   * - South
     - ``ring_*``, ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 128
     - M5
     - x = 3.168 to 147.864 um

The edge and the layer of every port are fixed. ``clk`` is placed at
x = 3.168 um on the south edge at every build. The flow chooses the other
positions along each edge, so read them from the abstract of the release
you integrate.

The abstract obstructs M1 to M8 over the whole outline, so no chip wiring
may cross the block below M9. Inside, signals use M2 to M7, and M8 and M9
carry the block's supply mesh. No halo around the block has been derived for
the chip. Leave room outside each edge for the wiring that reaches the pins
on M4 and M5.

Supply
~~~~~~

The supply pins ``VDD`` and ``VSS`` are ten M9 straps each, running north to
south from y = 2.151 um to y = 103.689 um. Every strap is 1.6 um wide, and
straps of one net repeat every 21.6 um.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Net
     - First strap (x, west to east edge)
     - Last strap
   * - ``VSS``
     - 5.68 to 7.28 um
     - 200.08 to 201.68 um
   * - ``VDD``
     - 8.88 to 10.48 um
     - 203.28 to 204.88 um

Bring the chip's M9 straps onto these at the same x positions and connect
them along the full length of each strap. The static IR drop of the block
is counted from these pins (see Power), so the drop in the chip grid down to
them must come out of the chip's own share of the supply tolerance. The
abstract of the hand-off views leaves M9 free of obstructions, so that the
chip's straps can reach the supply pins. The stock abstract of the flow
obstructs M9 over the whole outline, so use the one in build/views.

Clocks
------

``clk`` enters at the southwest corner (x = 3.168 um on the south edge, M5),
and the block's own tree takes it to every register and SRAM clock pin.
``ring_clk`` enters on the south edge beside the ring node and has a small
tree of its own. Both pins are driven from the chip, ``clk`` from the
modem's clock generator and ``ring_clk`` from the control ring. Their
periods in each mode are given in *Specification*, section Clocks and
modes. The block treats the two clocks as asynchronous, so no phase
relation between them is needed.

Balance the chip's tree against the mean arrival at the block's port
registers. The port budgets below count from that arrival, and the
neighbouring blocks launch and capture against it. The insertion delay and
the skew cover every register and SRAM clock pin.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Figure
     - Clock
     - SS
     - FF
     - Run
   * - Insertion delay (latest pin)
     - ``clk``
     - 320.2 ps
     - 216.1 ps
     - flow run 43, ``make clock-tree``
   * - Skew
     - ``clk``
     - 60.4 ps
     - 47.5 ps
     - flow run 43, ``make clock-tree``
   * - Mean arrival at the port registers
     - ``clk``
     - 279.8 ps
     - 184.5 ps
     - sign-off of flow run 43
   * - Insertion delay (latest pin)
     - ``ring_clk``
     - 158.2 ps
     - 93.9 ps
     - flow run 43, ``make clock-tree``
   * - Skew
     - ``ring_clk``
     - 26.1 ps
     - 21.1 ps
     - flow run 43, ``make clock-tree``
   * - Mean arrival at the port registers
     - ``ring_clk``
     - 142.2 ps
     - 82.4 ps
     - sign-off of flow run 43

The specification allows 350 ps of insertion delay and 80 ps of skew, and
the block meets both at SS and FF. The clock reaches one BUFx24 beside the
``clk`` pin, a trunk of about 150 um to the centre of the registers, the
tree, and one cell above every register or SRAM clock pin (*Specification*,
section Floorplan and clocking).

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both
are active low and asynchronous. Either may be asserted at any time, for any
length, and alone. Assertion acts at once, and each domain leaves reset on
the second edge of its own clock after its reset pin rises. You therefore
need no synchronizer for either reset in the chip. The block bounds the path
from each reset pin to its synchronizers to one core period itself.

.. list-table::
   :header-rows: 1
   :widths: 32 14 14 40

   * - Synchronizer (in ``u_control.u_reset_control``)
     - Input
     - Clock
     - Use
   * - ``u_core_reset_core``
     - ``rst_n``
     - ``clk``
     - Core reset
   * - ``u_ring_reset_ring``
     - ``ring_rst_n``
     - ``ring_clk``
     - Ring reset
   * - ``u_ring_reset_core``
     - ``ring_rst_n``
     - ``clk``
     - Holds the core end of both ring FIFOs
   * - ``u_core_reset_ring``
     - ``rst_n``
     - ``ring_clk``
     - Holds the ring end of both ring FIFOs
   * - ``u_ring_side_sync``, ``u_core_side_sync``
     - The views above
     - ``clk``, ``ring_clk``
     - Carry each domain's view of both resets back into the other domain
   * - ``u_running_sync``
     - Core end running
     - ``ring_clk``
     - Tells the ring node when the core can take commands

The four reset synchronizers assert at once and release after two flops.
Their flops are the only flops of the block without scan. What each reset
does alone is specified in *Interface*, section Resets, and in short it is
the following.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Core domain
     - Ring domain
   * - ``rst_n`` alone
     - Every ready and ``eq_valid`` go low and beats in flight are dropped.
       ``CONTROL``, ``STATUS``, ``TIMING``, both counters, the timing-word
       FIFO and the transmit buffers' state are cleared. The tables are kept
     - Words for other nodes pass unchanged. Commands for this node are
       retried until the core end of both FIFOs has left reset
   * - ``ring_rst_n`` alone
     - Keeps running. A command already taken is completed, and its
       response is discarded
     - ``ring_out_valid`` goes low, both FIFOs are emptied and the retry
       state is cleared

The timing unit and the mapper must restart with every core reset (see
Obligations of the neighbouring blocks). In test mode the synchronizers are
bypassed, and a core or ring reset must then last longer than two
``ring_clk`` periods.

The ring node
~~~~~~~~~~~~~

The node forwards one ring word per ``ring_clk`` cycle from ``ring_in_*`` to
``ring_out_*``, two cycles later, and takes only the commands addressed to
its node number ``NODE``. ``NODE`` is a 4-bit parameter of ``alic``, 1 by
default, and every node on the ring must have its own number. The hand-off
views are built with the default, so if the chip needs another number you
must rebuild the block with it before you use the views.

A command that the node cannot take goes back on the ring with its retry
flag set, and the first such command with bit 46 set as well. The ring
controller must send these words again as they came back (see Obligations of
the neighbouring blocks).

Port timing
-----------

The budgets are the delays outside the block in functional mode, counted
from the mean clock arrival at the block's port registers (see Clocks).
Hold is checked with zero delay outside.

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
     - ``clk``
     - 356 ps
     - 356 ps
   * - Equalizer
     - ``eq_ready``, ``eq_valid``, ``eq_i``, ``eq_q``, ``eq_index``,
       ``eq_sos``
     - East
     - ``clk``
     - 400 ps
     - 400 ps
   * - Mapper
     - ``map_valid``, ``map_i``, ``map_q``, ``map_index``, ``map_sos``,
       ``map_ready``
     - North
     - ``clk``
     - 489 ps
     - 489 ps
   * - Timing unit
     - ``tim_valid``, ``tim_word``, ``tim_ready``
     - North
     - ``clk``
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
     - Chain's clock
     - 40%
     - 40%

``fft_ready`` comes from a register. No path leads from an input port to an
output port through logic alone, and every port apart from the resets has
its register next to its pin. The constraints assume ``BUFx2_ASAP7_75t_R`` driving every input
and 2 fF on every output (see *Specification*, section Port drivers and
loads). If your drivers or loads are different, the block must be timed
again with yours.

The scan ports get 40% of their chain's clock outside the block. That is
356 ps for chains 0 to 6 and 4 ns for chain 7 in functional mode, and 2 ns
for every port in shift. ``scan_en`` and ``test_mode`` are constant in each
mode and have no budget.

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
       ``fft_sos`` high. A presented beat is held, with ``fft_valid`` high,
       until it is accepted
   * - Mapper
     - Points of a symbol in strictly ascending ``map_index`` order, the first
       with ``map_sos`` high. A presented point is held, with ``map_valid``
       high, until it is accepted. A symbol with no point in the band is sent
       as one zero point. The last symbol of every burst ends with a point at
       index 2047 (a zero point where it has no data). After a core reset,
       the next point sent is the first point of a new symbol. The mapper is
       never more than seven symbols behind the timing unit's schedule
   * - Timing unit
     - One word for every downstream symbol, in symbol order, sent without
       waiting for the mapper. A presented word is held, with ``tim_valid``
       high, until it is accepted. The first word after a core reset belongs
       to the first downstream symbol whose ``fft_sos`` beat is accepted
       after the reset, and upstream numbering restarts at 0 with the first
       symbol that the mapper sends after the reset. Numbers run modulo 4
       across bursts. A word with neither symbol present carries the number
       of the next upstream symbol to start in the timing unit's schedule,
       which the mapper may not have sent yet. From one word to the next the
       number moves forward by at most two (``d`` of 0 to 2 in *Interface*,
       section Timing word). Bit 13 is written 0
   * - Ring controller
     - Retried words are sent again exactly as they came back, with the
       retry and first flags as returned, in their original order and ahead
       of any new command for this node (see *Interface*, section Retry)
   * - Software
     - The kernel and descriptor tables are loaded after power-up before
       cancellation is first enabled. Tables are written only while
       ``CONTROL`` bit 0 and ``STATUS.APPLIED`` are both 0

A word whose number lies behind the symbols already released is reported
through the ``RELEASED`` status bit and gives zero leakage for its symbol (see
*Interface*, section Timing word).

Scan
----

Every flop except those of the four reset synchronizers is an ``SDFH`` scan
flop (``SDFHx1`` for all but 45 in flow run 16), stitched after placement into eight chains. Chains 0 to 6 carry
the ``clk`` flops and chain 7 the ``ring_clk`` flops, so no chain mixes
clocks. The SRAMs are not scanned.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Port
     - Value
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

Shift at 200 MHz (5 ns) with both clocks, and hold ``rst_n`` and
``ring_rst_n`` high while you shift. The shift constraints take the two
clocks in phase.

The kit's ``SDFH`` flops have only a ``QN`` output, so every flop inverts the data that it
passes on. A bit driven on ``scan_in`` appears at ``scan_out`` after as many
shift cycles as the chain has flops, inverted when that length is odd and
unchanged when it is even. A flop's captured value is inverted once by the
flop itself and once by every flop after it, so a flop at position ``p``
(counted from 0 at ``scan_in``) of a chain of length ``L`` unloads its value
inverted when ``L - p`` is odd. The chain list of each build, with every
flop's chain and position, is ``scan_chains.txt`` among the flow reports.

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 38 20

   * - Chain
     - Clock
     - Flops
     - At ``scan_out``
     - Run
   * - 0 and 3
     - ``clk``
     - 804 each
     - The shifted-in pattern, unchanged
     - flow run 43
   * - 1, 2, 4, 5 and 6
     - ``clk``
     - 805 each
     - The shifted-in pattern, inverted
     - flow run 43
   * - 7
     - ``ring_clk``
     - 506
     - The shifted-in pattern, unchanged
     - flow run 43

The chains hold the 37 spare flops as well (see Late fixes). The chain
lengths and their parity can change at every build, so take them from the
chain list of the release. The scan flush simulation
(``make scan-flush``) shifts a pattern through all eight chains of the
routed netlist and expects exactly this inversion. It passed on all eight
chains of flow run 43. It compares the chain lengths with the chain list,
but not the order of the flops, and it does not simulate capture.

Late fixes
----------

The block carries spare cells in its base layers, so that a fault found after
tape-out can be mended in the metal and via layers alone. *Specification*,
section Spare cells, gives the mix and the rules that place them. Flow run
43 placed 387 spare cells in 35 clusters. Each cluster holds two ``INVx2``,
a ``BUFx2``, a ``BUFx4f``, a ``NAND2x1``, a ``NOR2x1``,
an ``AOI22x1``, an ``OAI22x1``, an ``XOR2x1``, an ``AO22x1`` and an
``SDFHx1`` on ``clk``, with two tie cells. The cluster nearest the ring node
(``spare_04``) holds two more ``SDFHx1`` on ``ring_clk``. Every build
writes its plan, with each spare cell's cluster, master, place, orientation
and clock, to ``spares.txt`` among the flow reports, and the placed picture
(runs/placed_units.png) frames each cluster in black.

The six clusters ``spare_00``, ``spare_05``, ``spare_06``, ``spare_09``,
``spare_11`` and ``spare_13`` lie in the pin channels beside the SRAMs, and
the rest on the grid and at the units below. The distances are those of the
plan of flow run 43.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Unit
     - Nearest cluster
     - From the unit's register centroid
   * - Lanes 0 to 7
     - ``spare_19`` to ``spare_30``
     - 0.5 to 9.2 um
   * - Window
     - ``spare_15``
     - 3.4 um
   * - Kernel unit
     - ``spare_08``
     - 5.9 um
   * - Transmit unit
     - ``spare_13``
     - 11.4 um
   * - Group former, stall unit and FFT port region
     - ``spare_03``
     - 10.5, 2.3 and 9.5 um
   * - Subcarrier FIFO and output stage
     - ``spare_18``
     - 0.5 um
   * - Frame control
     - ``spare_06``
     - 12.0 um
   * - Control unit
     - ``spare_07``
     - 5.3 um
   * - Ring node
     - ``spare_04``
     - 0.8 um

A cluster's cells are named ``spare_NN_ROLE``, for example ``spare_07_nand2``
or ``spare_07_flop``. To use a logic spare, you take the inputs that the fix
needs off the cluster's tie net ``spare_NN_logic_low`` and connect them to
the fix's nets, and connect the open output to the net that it must drive.
Connect every input of a spare that you use, if need be by giving one net to
two inputs (release 1.2 did so on an ``AO22x1`` used as an OR), because the
spare check takes a tied input of a used spare for a fault. The logic spares and their tie
net are dont_touch, so clear that flag on the cells and nets that you edit
(``setDoNotTouch 0`` in OpenROAD) before you change their connections.

A spare flop already hangs on a leaf of the clock tree, and its ``SI`` and
``QN`` pins are part of a scan chain. Its ``D`` pin sits on
``spare_NN_flop_low``. You move ``D`` to the new logic and take the new
register's value from ``QN``, which is inverted and also drives the next
flop's ``SI``. Keep that load, so the chain stays whole and its list stays
true. A spare flop that needs a reset gets it through a spare gate with
``core_reset`` (or ``ring_reset``), as *Specification*, section Spare cells,
describes.

Route only the changed nets and hold the rest of the die, the way the flow's
ECO stage routes its edits, then fill and stream out again. Take the routed
database from before the route step's own extraction, which drops the
router's patches. The route step holds the other nets as special wiring, and
the held wiring must carry each net's patches (``eco/route.tcl`` adds them),
or the router lays new wires within end-of-line and corner spacing of them.
Even then it can miss a corner spacing fault against held wiring, so route
the nets of each fault that sign-off finds again in a clean-up round
(``eco/reroute.tcl`` with the rounds in ``eco/saturated_reroute.txt``).
runs/eco_saturated.rst records how release 1.2 got there. Judge the fix
with ``signoff`` and a configuration of its own that includes the block's
limits and a ``[frozen]`` table, as ``signoff help logic`` describes under
frozen. Its ``start`` is the release's routed database, and ``keep`` holds
``base_layers`` (the same cells at the same places, fill included, which is
what makes the change metal-only), ``ports``, ``pins``, ``outline`` and
``clock_tree``. Every other check must pass as for the release, with
``files.synth`` set to the synthesis of the fixed RTL so that equivalence
proves the fix. The scan flush (``make scan-flush``) must pass with the
release's chain list. List the spares that the fix uses in a file of its
own and give it to the spare check (``make spare-check
SPARE_USED=FILE``). The check then holds those spares to their planned
place, master and clock, with every input off the tie and every output
loaded, and the other spares to the release's rules. Without the list it
fails on every spare that the fix used.

Release 1.2 was such a fix, on release 1.1's layout. Its scripts are in
eco/: the patch of the RTL, model and testbench, the spares it used
(``eco/saturated_spares.txt``), the net tracing, the netlist edit, the hash
of release 1.1's base layers and the change's sign-off configuration. They
stay outside the build and CI, and run at commit fe96dd3.
runs/eco_saturated.rst records every pin that the change moved. Release 1.3
is a new layout built from RTL that contains the change, with spare cells of
its own.

Power
-----

Power is taken at the typical corner (0.7 V) on the activity of the
testbench's workload run, in functional mode with ``clk`` at 889 ps and
``ring_clk`` at 10 ns. The static IR drop is counted from the M9 supply
pins, with those pins as ideal supplies. The limit is 3% of the supply on
each rail.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Figure
     - Value
     - Run
   * - Total power at the workload
     - 51.2 mW
     - sign-off of flow run 43
   * - Of which the six SRAMs
     - 36.0 mW
     - sign-off of flow run 43
   * - Of which the clock network
     - 3.0 mW
     - sign-off of flow run 43
   * - Of which leakage
     - 0.87 mW
     - sign-off of flow run 43
   * - Static IR drop on ``VDD``
     - 6.20 mV (0.89%)
     - sign-off of flow run 43
   * - Static IR drop on ``VSS``
     - 7.56 mV (1.08%)
     - sign-off of flow run 43

The activity comes from a simulation without cell delays, so glitch power
is not included.

Estimates
---------

The kit's SRAM views are typical only. Every figure that depends on them is
therefore an estimate:

* the timing of every path into or out of an SRAM, which carries a 10%
  derate in the constraints, and the same paths in the timing models at SS
  and FF,
* the power of the SRAMs, taken as 4 mW for each 256x128, 2 mW for each
  256x64 and 1 mW for the 256x32 macro, and the total power that includes
  it,
* the static IR drop, which follows from that power.

The kit has one set of extraction rules, so the parasitics of every corner
come from the same extraction.

Hand-off views
--------------

``make views`` writes the hand-off set into ``build/views/`` from the
database that the flow's last stage signed off, and then runs the
integration check on it. The sizes of each release are given in the README,
section Release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - ``alic.gds``
     - Routed and filled layout with the standard cells' layout merged. The
       SRAMs are instances of three empty cells named after their masters
       (``fakeram_256x128``, ``fakeram_256x64``, ``fakeram7_256x32``)
   * - ``alic.lef``
     - Outline of 212.544 x 106.272 um, ``fft_*`` on the west and ``eq_*``
       on the east edge on M4, ``map_*`` and ``tim_*`` on the north and the
       ring, clock, reset, scan and test pins on the south edge on M5,
       ``VDD`` and ``VSS`` on M9, obstructions over M1 to M8
   * - ``alic_slow.lib``, ``alic_fast.lib``
     - Timing views at SS and FF for setup, with the latest change of every
       output after its clock. Each is written in a session of its own with
       that corner's extracted parasitics
   * - ``alic_slow_early.lib``, ``alic_fast_early.lib``
     - Early views at SS and FF for hold, with the earliest change of every
       output after its clock. Each is written in the same session as the
       corner's timing view
   * - ``alic.v``
     - Netlist with scan, without fill and tap cells
   * - ``alic_slow.spef``, ``alic_fast.spef``
     - Extracted parasitics. The kit has one rule set, so both hold the same
       values
   * - ``alic_func.sdc``, ``alic_shift.sdc``
     - The block's two modes, each as one file with the reference pins
       resolved
   * - ``model/``
     - The bit-exact reference model of the output beats and ring responses
       (see *Specification*, section Reference model)

The kit provides the SRAMs as abstract views only (LEF and Liberty, no
layout), so the flow merges nothing for them. Before tape-out, the chip's
stream-out must replace the three empty cells with the memories' layout.
Until then, DRC and LVS of the chip see the macro areas as empty.

Timing views
~~~~~~~~~~~~

The timing views follow the functional mode. ``scan_en`` and ``test_mode``
have no arcs, and ``rst_n`` and ``ring_rst_n`` have setup arcs only. Each
view has the outline area and the corner's leakage. The views are written
without a driving cell on the inputs, so each pin takes its slew from the
top. They carry no on-chip variation, so derate the block like any cell.
Their input setup and hold arcs stay nominal, and on flow run 43 they came
within 38.3 ps of the block's own timing at SS. No view holds a
combinational arc, because no output follows an input without a register
between them.

Each corner has two views of the same cell ``alic``, with the same pins and
arcs. They differ only in the clock-to-output tables. The timing view holds
the latest change of each output, and the early view its earliest change.
The input setup and hold arcs, the clock tree arcs, the output slews, the
area and the leakage are the same in both. Read the timing view for the max
analysis and the early view for the min analysis of the same corner. In
OpenROAD or OpenSTA you read them as follows.

.. code-block:: tcl

   read_liberty -max alic_slow.lib
   read_liberty -min alic_slow_early.lib

Setup at the chip then takes each output's latest change and hold its
earliest. If your tool takes separate libraries for setup and hold, give it
the timing view for setup and the early view for hold. Don't read the timing
view alone for hold, because it shows the outputs below changing as late as
their latest path.

Five outputs pass through a gate after their last register, so that each
drops as soon as its reset asserts. ``eq_valid``, ``fft_ready``,
``map_ready`` and ``tim_ready`` are their port register gated by the core
reset, and ``ring_out_valid`` is its register gated by the ring reset. The
port register sits beside its pin and gives the earliest change. The reset
comes from the second flop of its synchronizer through the test-mode bypass
gate, and the core reset then crosses the core through two buffers, so it
gives the latest change. Every other output comes from its register through
a buffer. Apart from rise and fall, which both views carry, its two changes
differ only by the on-chip variation and by the kit's smaller input
capacitances in the min analysis, and the early view carries the second
part.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 26

   * - Output
     - Earliest at SS
     - Latest at SS
     - Earliest at FF
     - Latest at FF
     - Run
   * - ``eq_valid``
     - 343.7 ps
     - 654.7 ps
     - 213.1 ps
     - 414.4 ps
     - block timing of flow run 23
   * - ``tim_ready``
     - 386.4 ps
     - 604.0 ps
     - 234.7 ps
     - 379.0 ps
     - block timing of flow run 23
   * - ``map_ready``
     - 369.2 ps
     - 575.4 ps
     - 225.5 ps
     - 362.2 ps
     - block timing of flow run 23
   * - ``fft_ready``
     - 390.0 ps
     - 540.0 ps
     - 239.9 ps
     - 331.2 ps
     - block timing of flow run 23
   * - ``ring_out_valid``
     - 222.7 ps
     - 327.2 ps
     - 121.1 ps
     - 178.5 ps
     - block timing of flow run 23
   * - ``scan_out[0]``, the largest spread of the other outputs
     - 501.3 ps
     - 603.5 ps
     - 309.9 ps
     - 365.8 ps
     - block timing of flow run 23

The times count from the clock edge at the block's clock port, with the
sign-off constraints of the functional mode and 2 fF on each output. The
run record *Output spread* gives every output port at both corners.

Integration check
~~~~~~~~~~~~~~~~~

The integration check (``make integration-check``, part of ``make views``)
instantiates the block in a generated top with a register on every port,
reads the LEF and both Liberty views of each corner in OpenROAD as shown
above, and times the top. It fails on a missing early view, a pin that the
LEF and a Liberty view do not share, a pin without a setup or hold path, an
unconstrained endpoint, and any combinational arc. It also fails on a
difference of more than 45 ps from the block's own timing, on 17 named
ports at setup and at input hold, and at the earliest change of every
output. The 45 ps allow for the 5% derate that the views leave out, on
about 800 ps of port path and clock, and 5 ps of slew and load.

.. list-table::
   :header-rows: 1
   :widths: 46 15 15 24

   * - Largest difference from the block
     - SS
     - FF
     - Run
   * - Named ports
     - 37.0 ps
     - 17.7 ps
     - flow run 23
   * - Earliest change of an output, with the early views
     - 22.3 ps
     - 7.8 ps
     - flow run 23
   * - Earliest change of an output, release 1.0 views alone
     - 228.4 ps
     - 148.8 ps
     - flow run 23
   * - Named ports
     - 38.3 ps
     - 18.5 ps
     - flow run 43
   * - Earliest change of an output, with the early views
     - 22.4 ps
     - 8.0 ps
     - flow run 43

The check passes on the views of flow runs 23, 26 and 43 with the early views. On the
release 1.0 views, which have no early view, it fails at both corners, on
``eq_valid``, ``tim_ready``, ``map_ready`` and ``fft_ready``, and at SS on
``ring_out_valid`` as well. On flow run 21 it had failed at SS on
``fft_i[3]`` (72.2 ps) and ``fft_q[9]`` (62.4 ps), whose registers then lay
up to 112 um from their pins. With the registers held beside their pins,
these ports differ by 21.2 and 18.8 ps (setup) and 26.9 and 30.1 ps (hold).

Both mode constraints read ``constraints/alic_common.sdc``, and that file
takes the mean clock arrival at the port registers from the sign-off's
``sdc.tcl``. The run records in ``runs/`` go with the views.
