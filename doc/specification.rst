Specification
=============

Istres-ALIC cancels the leakage of the modem's own upstream OFDMA
transmission into the neighbouring downstream OFDM subcarriers. For every
subcarrier that leaves the 4K FFT, the block ``alic`` forms a 32-tap complex
sum over the transmit points of the two upstream symbols that overlap the FFT
window, rounds it to 16 bits and subtracts it before the subcarrier goes on to
the equalizer. Eight multiply-accumulate lanes share one broadcast tap per
cycle. Three SRAMs buffer the upstream symbols, and three more hold the kernel
and descriptor tables, which software loads over a 100 MHz register ring. The
block is hardened flat on ASAP7 at 1.125 GHz (889 ps) with its six SRAM
macros. Everything that can be seen at the ports and registers is specified in
*Interface*, and this page describes how the design meets it.

The RTL is frozen at the content of rtl/ in commit f4ff27e. From then on, a
change to the RTL needs a reason from a report, a review or a failing test,
and that reason is recorded in *Design review*. Six changes have been made
since the freeze:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Reason
   * - ``fft_ready`` comes from the register ``ready_q`` (see Processing
       scheme)
     - Sign-off of flow run 16 missed the 150 ps path from ``fft_index`` to
       ``fft_ready`` by 24.5 ps at SS (run record *fft_ready port path*).
       Reviewed as R3-1 to R3-5 in *Design review*
   * - A clock gate drives at most 16 flops (``gated_register``)
     - Design review finding B2, and the clock tree of flow run 16, which put
       two buffer levels under every 32-flop gate (run record *Clock tree
       insertion delay*)
   * - ``STATUS`` bit 4 ``SATURATED`` (see STATUS.SATURATED)
     - Saturation of the output was not visible to software. Reviewed as E1
       to E5 in *Design review*
   * - The ring node recognizes the resent first retried command by its
       flags (see Control ring and registers)
     - Design review finding F1
   * - The count of released symbols that the mapper has not started has
       3 bits (see Transmit buffer and alignment)
     - Design review finding F2
   * - The ring node and the FIFO flags decide from registered copies of the
       end resets (see Resets)
     - Design review finding F3

Release 1.3 is a new layout of the RTL with all six changes.

Arithmetic
----------

For downstream subcarrier ``k`` in descriptor group ``g = k >> 4``, the
descriptor gives the zone ``z``, the enable ``e`` and the signed index offset
``o``. The timing word of the symbol names the upstream symbols A and B::

   acc(k)  = sum over d = -8..7 of  hA[z][d+8] * xA[k+o+d]  +  hB[z][d+8] * xB[k+o+d]
   leak(k) = (acc(k) + 1024) >>> 11
   out(k)  = sat16(in(k) - leak(k))            for I and Q separately

The points ``x`` and the taps ``h`` are complex. A point whose index
``k+o+d`` lies outside 0 to 2047, a point that the mapper did not send, and
every point of an absent symbol read as zero. The rounding is half up from 27
to 16 bits, and the subtraction saturates to 16 bits. The cases in which
``leak`` is zero, so that the output equals the input, are listed in
*Interface*, section Downstream path. The Python reference model in
``model/`` is the bit-exact statement of these rules, and the testbench
compares every output beat with it.

.. list-table:: Widths
   :header-rows: 1
   :widths: 40 35 25

   * - Quantity
     - Largest magnitude
     - Signed bits
   * - Point, I or Q
     - 128
     - 8
   * - Tap, I or Q
     - 2048
     - 12
   * - Real product
     - 2\ :sup:`18`
     - 20
   * - Complex product, I or Q
     - below 2\ :sup:`19`
     - 21
   * - Sum of 32 complex products
     - below 2\ :sup:`24`
     - 26
   * - Accumulator
     -
     - 27
   * - Rounded leakage
     -
     - 16

Because 32 complex products fit in 26 bits, the 27-bit accumulator never
wraps and the order of summation does not matter.

Processing scheme
-----------------

The eight subcarriers that share ``index[11:3]`` form a lane group whose base
index ``k0`` is a multiple of 8. Lane ``j`` computes subcarrier ``k0 + j``.
Zones change only at multiples of 16, so the eight subcarriers of a lane group
always share one descriptor and one tap serves every lane.

A frame computes one lane group in 32 passes, one per cycle. Passes 0 to 15
use symbol A with ``d = -8`` to 7, and passes 16 to 31 use symbol B with the
same offsets. In pass ``p`` the kernel unit broadcasts one tap to all eight
lanes, and lane ``j`` multiplies it by position ``j`` of the window. The
window is a shift register of eight points. At the start of each half it holds
``x[k0+o-8]`` to ``x[k0+o-1]`` of that half's symbol, and it shifts by one
point after every pass, so it covers 23 points of each symbol per frame. A
half whose symbol is absent, or a frame of a symbol without cancellation,
reads nothing and adds zero.

Beats join and close groups as described in *Interface*, section Subcarrier
groups. ``fft_ready`` is a register (``ready_q``), ANDed only with the
core's synchronized reset, so no input port reaches it through logic in the
same cycle. The register looks at the beat that the FFT presents and does
not get in that cycle, and rises for the next cycle when that beat can be
accepted then. The FFT holds a presented beat until it is accepted, as the
valid/ready rule in *Interface* requires, so the beat that ``ready_q``
qualified is the one that is accepted. A beat can be accepted in the next
cycle when it qualifies in one of two ways:

* It joins the open group: ``fft_index[11:3]`` matches it, ``fft_sos`` is
  low and ``fft_index[2:0]`` is above that of the previous beat. The upper
  bits are equal, so the ascending test needs only a 3-bit compare.
* It starts a new group and the acceptance window will be open in the next
  cycle. The window opens in pass 26 of the running frame, or at once when no
  frame runs. Frame control gives the window's state for the next cycle from
  its step, pass and ``stall_q`` registers. The first beat of the next group
  is therefore accepted in pass 26 when it was presented by pass 25. A beat
  first presented in pass 26 is accepted in pass 27, and its frame starts one
  cycle late, with the same output values.

``ready_q`` is low in the cycle after every accepted beat, because the next
beat has not been seen yet. A beat accepted there could be one that closes
the open group, and it would then wait in the block for the acceptance
window, up to about 30 cycles beyond the latency limit (design review finding
O3). Beats are therefore accepted at most every other cycle, and a group of
eight takes at least 15 cycles. That is within the 32 cycles of a frame and
does not change the throughput. The lanes need a beat only at the subtract
stage, so the latency of every beat stays as in the table below.

The accept logic inside the block compares the presented beat with the open
group again, in the cycle of acceptance, to tell a member from a new group.
That comparison loads no output port.

``ready_q`` has a synchronous reset, so ``fft_ready`` is low in the first
cycle after a core reset ends. A beat that the FFT holds across the reset is
accepted in the second cycle.

A beat that cannot start yet is therefore never accepted. The next group's
descriptor and setup reads fall in passes 27 to 31 of the running frame, and
its pass 0 follows pass 31 directly. The first beat of a new downstream symbol
is the exception. It is accepted only when no frame is running, because the
timing word that it takes can release transmit buffers. This costs about six
cycles per symbol.

At 8 subcarriers per 32 cycles, a contiguous band of 3,840 subcarriers that
starts at a multiple of 8 takes 480 frames, or 15,360 cycles (13.7 us). The
20 us symbol lasts 22,497 cycles, so about 7,100 cycles per symbol remain for
stalls and the start of the next symbol.

Pipeline and latency
--------------------

The table counts cycles from the cycle in which a group's first beat is
accepted.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - 0
     - Beat accepted on ``fft_*`` and captured in the input register
   * - 1
     - Descriptor read at ``index[11:4]``
   * - 2
     - Descriptor registered: zone, first transmit word ``(k0+o-8)[10:3]``,
       point offset ``s = (k0+o-8)[2:0]`` and the range of each word
   * - 3 to 5
     - Setup reads: kernel words 0 and 1, transmit words 0 to 2 of symbol A.
       First taps and the window loaded
   * - 6 to 37
     - Passes 0 to 31: tap broadcast, real products
   * - 7 to 38
     - Complex products
   * - 8 to 39
     - Accumulate, the last one in cycle 39
   * - 40
     - Lane result selected by ``index[2:0]`` of the beat at the head of the
       subcarrier FIFO, and rounded
   * - 41
     - Subtracted from the head beat's I and Q, saturated
   * - 42
     - Output register, ``eq_valid``

Registering the descriptor before the setup reads costs one cycle and keeps
every SRAM output away from another SRAM's address pins.

The output stage takes one beat per cycle from the subcarrier FIFO and picks
the lane result by that beat's slot, so a slot that no beat filled takes no
output cycle. The ``i``-th beat of a group (counting from 0) is therefore in
the output register in cycle ``42 + i``. It cannot have been accepted before
cycle ``2i``, because beats are accepted at most every other cycle, so every
beat sees at most 42 cycles against the limit of 44. A
group whose only beat is slot 7 (an excluded band that ends at index 1006, so
that the next beat is 1007) leaves in cycle 42 like any other. The two spare
cycles are kept for a register that placement may need in the broadcast or
the subcarrier path.

The subcarrier FIFO holds each beat's I, Q, index and start flag (45 bits)
from acceptance until its subtraction. A group's beats leave in cycles 41 to
48, while the next group's beats arrive from cycle 32, so at most two groups
(16 beats) are held at once, and with the head register at most 17 entries
are in use. ``fft_ready`` has no term for the fill level, since the frame
structure bounds it, and an RTL assertion checks the bound. The FIFO has 19
storage entries and the head register, 20 in all.

Global stall
------------

One register, ``stall_q``, freezes the processing pipeline in the cycle after
its cause. Its input is the OR of three causes, each computed one cycle
ahead:

1. The output skid buffer will be full in the next cycle while ``eq_ready``
   is low.
2. The subtract stage will need the next beat of its group, that beat is not
   in the subcarrier FIFO, and the group has not been closed. The cause holds
   until the beat is written or a presented beat closes the group.
3. A frame of a new downstream symbol is due, and its timing word has not
   arrived or a symbol that the word marks present is not yet readable.

``stall_q`` freezes the group former's read side, the descriptor, kernel and
window registers, the lanes, the round and subtract stages, and every
descriptor, kernel and transmit-buffer read of the pipeline. It reaches the
enable of each clock gate in that pipeline, and the chip-enable of each of
those SRAM reads, through its buffer tree and one gate, with no multicycle
exception.

The stall acts one cycle late and may be waiting on the interfaces, so these
are never frozen:

* the input register and the FIFO write side, which accept beats by their own
  handshake,
* the group former's write side: ``ready_q``, the open group and its slots,
  the group tag, the last accepted index, and the step's move from 0 to 1 on
  an accept,
* the output register and its two-entry skid buffer, which advance on
  ``eq_ready`` (two entries hold the results that are still produced before
  the stall takes effect),
* the packer, the timing-word FIFO and the alignment unit,
* the ring node, both ring FIFOs and the execution of ring commands,
* ``stall_q`` itself and the reset synchronizers.

Results already in flight wait with the rest of the pipeline while a cause
holds. Neither the order nor the values of the output depend on stalls.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 18 40 13 13

   * - Instance
     - Macro
     - Word
     - Written by
     - Read by
   * - ``tx0``, ``tx1``, ``tx2``
     - fakeram_256x128
     - One upstream symbol, word ``index[10:3]``. Point ``p = index[2:0]``
       in bits ``16p+15:16p`` as I (upper byte) and Q (lower byte)
     - Packer
     - Window
   * - ``kern_a``, ``kern_b``
     - fakeram_256x64
     - Taps of symbol A or B, word ``{zone, tap[3:1]}``. Tap with
       ``tap[0] = 0`` in bits 23:0, ``tap[0] = 1`` in bits 47:24, each as
       I in the upper 12 bits and Q in the lower. Bits 63:48 zero
     - Ring
     - Kernel unit, ring
   * - ``desc``
     - fakeram7_256x32
     - One word per descriptor group, in the bit layout of the ``DESC``
       register
     - Ring
     - Group former, ring

All six are single-port and sit behind wrapper modules. The kit macros have no
write mask, so a ring write of one tap is a read-modify-write of its kernel
word. The SRAM views are typical-only, so every figure that depends on them
(timing, power and IR drop) is an estimate, and their timing carries a 10%
derate.

Access schedule
~~~~~~~~~~~~~~~

The pipeline reads are placed by pass of the frame. Negative passes are setup
cycles 3 to 5, which are passes 29 to 31 of the running frame when the frames
run back to back, and the descriptor read of the next group falls in pass 27.

.. list-table::
   :header-rows: 1
   :widths: 22 45 33

   * - SRAM
     - Pipeline reads (pass)
     - Used for
   * - ``desc``
     - 27 of the frame before
     - Zone, enable and offset of the group
   * - ``kern_a``
     - -3, -1, 1, 3, ... 11 (word ``w`` in pass ``2w - 3``)
     - Taps of passes 0 to 15
   * - ``kern_b``
     - 13, 15, ... 27 (word ``w`` in pass ``2w + 13``)
     - Taps of passes 16 to 31
   * - Buffer of A
     - -3, -2, -1, and ``8 - s`` when ``s >= 2``
     - Window of passes 0 to 15
   * - Buffer of B
     - 13, 14, 15, and ``24 - s`` when ``s >= 2``
     - Window of passes 16 to 31

The 23 points of a half span three words, or four when ``s`` is 2 or more.
The first two words fill the window, and the window keeps each later word in
a feed register of its own. A word that is out of range is not read and feeds
zeros.

Each SRAM sees at most one access per cycle. ``kern_a`` is last read in pass
11, long before the next group's reads in passes 29 and 31, and ``kern_b`` is
read only in odd passes 13 to 27. The buffer of A is last read in pass 6 and
the next group reads it again from pass 29. The buffer of B is never read by
setup cycles. The packer writes only buffers that no frame reads, and it
clears a buffer with zero writes only while neither the pipeline nor the
packer uses it. A ring access of ``kern_a``, ``kern_b`` or ``desc`` is granted
in a cycle in which the pipeline issues no read of that SRAM. A stalled
cycle issues no pipeline read, so the ring is served during a stall too. This
matters because stall cause 2 can hold for as long as the FFT leaves a group
open, and ring commands must never wait for the FFT. The grant adds one gate
between ``stall_q`` and each table SRAM's enable and address select. The transmit buffers are never accessed from the
ring. A testbench assertion in each wrapper checks that the pipeline, the
packer and the ring never meet on one SRAM in one cycle.

Capture registers
~~~~~~~~~~~~~~~~~

The kit's SRAM models drive ``rd_out`` unknown after any cycle without
chip-enable, so a word has to be kept outside the macro. Each wrapper has a
pipeline capture register that loads in the cycle after every pipeline read,
whatever the stall. The wrapper presents ``rd_out`` in that cycle and the
capture register afterwards. Three rules keep the word correct under stalls:

* The pipeline capture register loads only after a pipeline read. A ring
  read has its own capture register, so it can never replace a word that the
  pipeline still needs.
* The next pipeline read of an SRAM is issued no earlier than the cycle in
  which the previous word is last taken from the wrapper. The kernel unit
  takes a word's second tap in the cycle of its next read, and the window
  takes each word into its window or feed register before the next read of
  that buffer.
* A read and its consumer are frozen by the same ``stall_q``, so a stall
  either stops both or neither.

Transmit buffer and alignment
-----------------------------

The packer collects the mapper's points, which arrive in ascending index
order, into 128-bit words and writes each word once. A buffer holds one
upstream symbol together with its number, which runs modulo 4 and continues
across bursts (see *Interface*, section Upstream path). Every word that no
point of the symbol reached reads as zero, because the packer clears a buffer
before it reuses it. A buffer becomes readable when its symbol is complete,
that is, when the next ``map_sos`` beat is presented or the point at index
2047 is accepted. The three buffers rotate: while two hold the pair A and B in
use, the mapper fills the third.

An upstream symbol carries at most 1,920 points. The mapper path must take
all of them within each 20 us symbol (22,497 cycles), whether the mapper
sends them in one run or in bursts spread over the period. The testbench run
``rate`` checks this rate.

The timing-word FIFO holds four words. When the group former accepts the
first beat of a downstream symbol, no frame is reading any transmit buffer.
The alignment unit then takes the next word, waiting for it through stall
cause 3 if it has not arrived. It applies the release rule of *Interface*,
section Timing word, and holds the symbol's frames until every symbol that the
word marks present is readable. Two further rules keep the buffers consistent
when the mapper runs behind the downstream side:

* A release frees a buffer even when its symbol is still being filled. The
  packer then drops the rest of that symbol's points.
* The packer counts the released symbols that the mapper has not started,
  up to seven. A word that releases symbols beyond the next symbol that the
  mapper will start adds them to the count. Each ``map_sos`` beat accepted
  while the count is above zero starts a symbol that is taken and dropped,
  and lowers the count by one. Symbols are numbered modulo 4, and the count
  keeps the numbering exact for up to seven symbols behind.

Three buffers never deadlock. A word is taken when the first beat of a
downstream symbol is accepted, which depends on the FFT and the timing unit
but never on the mapper, because the timing unit sends words without waiting
for the mapper. Once the word is taken, every buffer older than the named
symbols is free, and the frames wait for at most two symbols, ``n`` and
``n + 1``. The later of the two completes as soon as the mapper presents the
next ``map_sos`` beat, which needs no buffer, or the point 2047 that ends its
burst. The wait therefore ends once the mapper has sent those points.

Take a downstream period of 25 us, an upstream period of 21 us and a 20 us
FFT window. Window 5 overlaps upstream symbols 5 and 6, and window 6 overlaps
7 and 8, so the pair skips ahead by two. While window 5 is processed the
buffers hold 5, 6 and 7, and the mapper waits with the first beat of 8. When
window 6's first beat is accepted, its word is taken at once and frees 5 and
6, and the beat of 8 goes into a freed buffer.

A burst gap works the same way. A word with neither symbol present carries
the number of the next upstream symbol to start, so it releases only symbols
before that one. A symbol of the next burst that the mapper has already
buffered is kept, however far the equalizer holds the downstream side back,
and the output does not depend on the stall.

After a core reset the numbering starts again at 0 with the first ``map_sos``
beat, ``base`` is 0, and the timing unit and the mapper restart with the
reset. The first word after the reset belongs to the first downstream symbol
whose ``fft_sos`` beat is accepted after it.

Control ring and registers
--------------------------

The ring node runs on ``ring_clk`` and forwards one ring word per cycle from
``ring_in_*`` to ``ring_out_*``. It takes the commands addressed to its node
number ``NODE`` and passes every other word unchanged, whatever the core is
doing. It recognizes the resent first retried command by its retry and first
flags, and keeps no copy of the retried command. Commands cross to the core
through an asynchronous FIFO of eight entries with Gray pointers, and
responses come back through a second one of the same depth. The core
executes one command at a time and only when the response FIFO has room. The
retry rules, the response format and the register map are in *Interface*,
sections Control ring and Register map.

.. list-table:: Storage behind the registers
   :header-rows: 1
   :widths: 25 75

   * - Registers
     - Storage
   * - ``KERNEL``
     - ``kern_a`` when address bit 9 is 0, ``kern_b`` when it is 1. Word
       ``{address[8:4], address[3:1]}``, half ``address[0]``. Written by
       read-modify-write
   * - ``DESC``
     - ``desc``, word ``address[7:0]``. Written as a whole word
   * - ``CONTROL``, ``STATUS``, ``TIMING``, ``DS_COUNT``, ``US_COUNT``
     - Flip-flops on the core side

A table write is executed only while ``CONTROL`` bit 0 and ``APPLIED`` are
both 0, so a frame never sees a table change. Table reads take cycles that
the pipeline leaves free (see Access schedule) and use the ring capture
register. The enable request in ``CONTROL`` is applied when the next
``fft_sos`` beat is accepted.

Resets
------

What a reset of each domain alone does at the ports and registers is
specified in *Interface*, section Resets. Each domain has an active-low
asynchronous reset (``rst_n`` for the core, ``ring_rst_n`` for the ring).
Synchronizers assert their output asynchronously and release it after two
edges of their clock. Four of them bring each reset into each domain. Two
more carry each domain's combined view of the resets back into the other
domain.

The ends of both ring FIFOs are held in reset until the other domain's view
of every asserted reset has been released:

* The core end is held while the core reset, the ring reset as seen in the
  core, or the ring domain's view of either reset (carried back to the core)
  is asserted.
* The ring end is held in the same way, with the domains exchanged.
* The ring node retries every command for this node until the core end has
  left reset, as seen through a further synchronizer in the ring domain.

This handshake is needed because a reset can be shorter than one ring period.
Take a ``rst_n`` pulse of 4 ns just after a ``ring_clk`` edge. The ring
domain's view of it asserts at once and holds over the next two ring edges,
which clear the ring end's write pointer. The core end stays in reset until
that view has been released and has crossed back, about two ring periods and
two core periods after ``rst_n`` rises, so it can never see the old write
pointer against its cleared read pointer. The node stops retrying about two
ring periods later again.

The ring node and the ring-side full and empty flags of both FIFOs decide from
a copy of the ring end's reset registered on ``ring_clk``. The core-side full
and empty flags and the response push decide from a copy of the core end's
reset registered on ``clk``. An asynchronously asserted reset must be sampled
by one register before it steers several flops, because otherwise one reset
edge can be seen by some of them and missed by others. The raw reset terms
reach only the flops that they clear and the gating of ``ring_out_valid``
and the readies.

``fft_ready``, ``map_ready`` and ``tim_ready`` are ANDed with the core's
synchronized reset. Registers other than the synchronizers use synchronous
reset, because no ASAP7 scan flip-flop has an asynchronous one, and datapath
registers have no reset. The kernel and descriptor SRAMs keep their contents
through either reset. The transmit buffers are cleared by the packer after a
core reset before they are used.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 18 22 22 23

   * - Port
     - SDC clock
     - Period in ``func``
     - Period in ``shift``
     - Source
   * - ``clk``
     - ``core_clk``
     - 889 ps
     - 5 ns
     - Southwest corner
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns
     - 5 ns
     - South edge, at the ring node

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - Normal operation
   * - ``shift``
     - 1
     - 1
     - Scan shift at 200 MHz on both clocks

With ``test_mode`` high and ``scan_en`` low (scan capture) the block works as
in ``func``, except that ``rst_n`` and ``ring_rst_n`` act directly (see
*Interface*, section Resets).

The two clocks are asynchronous. Every signal that crosses between them is a
Gray pointer, a FIFO entry read behind its pointer, a reset into a
synchronizer or the running flag of the core end. Each crossing is bounded
by a maximum delay of one core period (889 ps) that ignores clock latency,
with its hold check removed, so that the bits of a pointer reach the
synchronizer within one period of each other. No clock groups or blanket
false paths are used.

Test
----

Every flip-flop is replaced by the kit's ``SDFHx1`` scan flop and stitched
into one of eight scan chains by location:

* chains 0 to 6 carry the ``core_clk`` flops, balanced in length,
* chain 7 carries the ``ring_clk`` flops,

so that no chain mixes clocks. ``SDFHx1`` has only a ``QN`` output, so every
flop inverts the shifted data, and a chain of odd length delivers its input
inverted at ``scan_out``. The scan shift simulation accounts for this.

The spare flops (see Spare cells) are scan flops on the clock tree too and
join the chains like any other. The flops of the reset synchronizers are the
only flops without scan.
``test_mode`` bypasses them, so that the reset pins act directly in test.
Clock gates are wrappers around ``ICGx1_ASAP7_75t_R`` (or a larger ICG by
load), with ``SE`` on ``scan_en``, so every gate passes the clock during
shift. The flow swaps each gate for its LVT twin, like the rest of the clock
tree. The SRAMs are not scanned.

The chains are stitched after placement. The flops of each clock are split
into equal strips across the die, one strip per chain, and each strip is
walked in bands of eight rows, alternately east and west. A chain never ends
on the first stage of a synchronizer, whose only load must be its second
stage. Every scan output keeps a buffer at its pin.

Floorplan and clocking
----------------------

The die is a rectangle twice as wide as tall, sized from the first synthesis
at a starting utilization of 53%, counting standard cells and macros over the
core. Its size is derived under Sizes and margins. The floorplan follows the
data flow from the FFT on the west edge to the equalizer on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Region
     - Contents
   * - West edge
     - ``fft_*`` pins, the input register, the ``fft_ready`` logic, and
       ``desc`` with the group former
   * - West half, along the north edge
     - ``kern_a`` above ``kern_b``, then ``tx0``, ``tx1`` and ``tx2`` side by
       side, all with pins facing east. ``map_*`` and ``tim_*`` pins above
       them, with the packer and alignment unit in the pin channels
   * - Strip south of the macros
     - The 45-bit subcarrier path from the input register to the east, and
       the ring node with its FIFOs at the south edge beside the ``ring_*``,
       scan and reset pins. The clock enters at the southwest corner
   * - Centre
     - The window registers in a column east of the transmit buffers, the tap
       broadcast register at the middle of that column, and ``stall_q`` near
       the centroid of the clock gates
   * - East half
     - Lanes 0 to 7 in a column beside their window positions. The round and
       subtract stages, the subcarrier FIFO and the output skid buffer along
       the east edge with the ``eq_*`` pins

The macros keep orientation R0 or MY, so that their M4 pins stay on a
vertical edge. Their pins face east (MY), and each pin edge gets a channel of
6.48 um (24 rows) for the pin wiring and its hold buffers. The macros block M1 to M4 only, so
the kernel words reach the broadcast register over the transmit buffers on M5
to M7.

.. list-table:: Pins
   :header-rows: 1
   :widths: 14 56 15 15

   * - Edge
     - Ports
     - Pins
     - Layer
   * - West
     - ``fft_*``
     - 47
     - M4
   * - East
     - ``eq_*``
     - 47
     - M4
   * - North
     - ``map_*``, ``tim_*``
     - 48
     - M5
   * - South
     - ``ring_*`` (106), ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 128
     - M5

Every port has its register next to its pin, apart from the asynchronous
resets. No path leads from an input port to an output port through logic
alone. The ``fft_index``, ``fft_sos`` and ``fft_ready`` pins are placed
together, with the ``fft_ready`` register beside them. At the west edge the
flow holds the FFT port registers in an inclusive region of 12.96 by 10.8 um
under ``desc``: the input register, every other group former register that an
FFT input reaches, all logic between the FFT inputs and the first registers,
and the ``fft_ready`` register. The frame control's step register, which an
FFT input also reaches, stays free, since it drives the tap broadcast
register at the centre.

The clock enters at the ``clk`` pin at the southwest corner. One BUFx24 is
fixed on the row next to the pin and drives the trunk, about 150 um of M5 to
M7 with double spacing, to the tap net ``clk_tap`` at the centre
of the registers. The tree builder works on ``clk_tap`` and ``ring_clk``
only, in LVT cells, and its inner buffers are then upsized to BUFx24. Below
the tree, every register hangs on exactly one cell, so the gated and the
free-running branches have the same depth:

* A clock gate drives its registers directly. The RTL puts at most 16 flops
  under one gate. The flow clones a gate with more than 20 registers or a
  spread over 40 um by location, and sizes each gate to ICGx2 to ICGx5 by
  its load, one unit of drive for four registers.
* Free-running registers are grouped by location, at most 16 within 50 um,
  behind a BUFx4f each.
* Each SRAM clock pin has a BUFx8 of its own, so no port register shares a
  leaf with an SRAM.

That gives five or six cells from the pin to a register, where the stock
tree of flow run 16 had nine. The structure is written in
``flow/clock_trunk.tcl`` and the trials that led to it are in the run record
*Clock tree insertion delay*.

The insertion delay and skew limits apply to each clock at each corner (SS
and FF) over every register clock pin and every SRAM clock pin that the
clock reaches. Clock-gate pins are not counted themselves, the registers
behind them are. A pin's arrival is the time from the rising edge at the
clock's input port to the rising edge at the pin, with the clock propagated
through the tree, the port's driving cell and the corner's parasitics, and
without on-chip-variation derates. The insertion delay is the latest arrival
over those pins, and the skew is the latest arrival minus the earliest. For
``clk`` the insertion delay must be at most 350 ps and the skew at most
80 ps, at both corners. On-chip variation is left out of these limits
because timing analysis already applies it to every path, with 5% early and
late on cells and nets (10% on the SRAMs) and clock reconvergence
pessimism removed on the shared part of the tree. The clock-tree check also
reports the derated spread, the latest late-derated arrival against the
earliest early-derated one, for information. It exceeds the skew by about
10% of the insertion delay.
``ring_clk`` has a small tree of its own at the ring node.

Spare cells
-----------

The block carries spare cells in its base layers, so that a fault found
after tape-out can be mended by a change of the metal and via layers alone.
The flow places them right after global placement, so detailed placement,
scan stitching and the clock tree all see them. Each cluster holds the
cells below, all in LVT, the flavour of the registers and of most repair
cells. A metal-only fix can't swap a cell's threshold voltage, so the spares
come in the flavour that a timing fix would want.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Cell
     - Count
     - Use in a fix
   * - ``INVx2``
     - 2
     - A polarity error, or the select of a multiplexer
   * - ``BUFx2``, ``BUFx4f``
     - 1 each
     - A hold delay, a repeater on a long net, or a fanout split
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - A missing term in a condition, or gating with an enable or a reset
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - A two-level condition in one cell
   * - ``XOR2x1``
     - 1
     - A compare or parity bit, or a conditional inversion
   * - ``AO22x1``
     - 1
     - A 2:1 multiplexer, with a spare inverter on the select. The library
       has no multiplexer cell
   * - ``SDFHx1``
     - 1
     - A missing state bit or pipeline stage

The faults that such a fix can reach in this design are mostly in control.
A wrong or missing term in a ready, valid or stall condition takes one or two
gates. A select that picks the wrong source takes a multiplexer. A lost cycle
of alignment takes a flop. The buffers also serve a hold miss that shows up
only on silicon.

The clusters lie on a grid of eight columns by four rows over the core.
A grid point that falls on a macro is dropped, and the pin channel beside each
SRAM takes one cluster at the macro's mid-height instead. Each lane and the
window get a cluster of their own unless one lies within 10 um of their
register centroid, and every other unit (kernel unit, transmit unit, group
former, subcarrier FIFO and output stage, frame control, stall unit, control
unit and ring node) gets one unless a cluster lies within 15 um of its
centroid. The FFT port region counts as a unit too, with its point 3 um
east of the region. A cluster fills about 3 um of two adjacent rows and is
fixed on the free sites nearest its point, never over a tap or a macro. The flow stops if any unit's register centroid ends more than 20 um
from its nearest cluster. The cluster nearest the ring node holds two more
``SDFHx1`` on ``ring_clk``. The spares come to about 1% of the logic cells.

Every input of a cluster's logic spares is tied low by a ``TIELOx1`` of its
own, and their outputs are left open. The logic spares and that tie cell are
dont_touch, so no repair removes, resizes or buffers them. The spare flops
have their ``D`` pin on a second tie cell and their clock pin on ``clk`` (or
``ring_clk``), so the clock tree takes them in like any free-running
register. They are stitched into the scan chains, so a fix changes only
their ``D`` and ``QN`` wiring and keeps the chains whole. They are left free
of dont_touch, because the tree builder and the scan stitching must
reconnect their pins. ``SDFHx1`` has no reset pin, and like every register
of the block apart from the reset synchronizers, a spare flop gets a
synchronous reset when it needs one. The fix feeds its ``D`` through a spare
gate with the domain's synchronized reset (``core_reset`` or ``ring_reset``,
active high), for example a ``NOR2x1`` of the inverted data and the reset.

STATUS.SATURATED
----------------

``STATUS`` bit 4 ``SATURATED`` is read only and cleared by writing 1 like the
other sticky bits. The subtract stage saturates each difference to 16 bits,
so a kernel table loaded at the wrong scale, or a leakage estimate that
overshoots, clips subcarriers without a sign at the ports. The bit lets your
software see that the output was clipped and check the tables.

.. list-table:: ``STATUS.SATURATED``
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Bit 4
   * - A beat leaves the subcarrier FIFO head for the output queue with its
       I or Q difference saturated (the 17-bit difference overflowed)
     - Set in the next cycle
   * - A result of exactly 0x7FFF or 0x8000 without overflow
     - Unchanged
   * - A core reset
     - Cleared
   * - A ``STATUS`` write with bit 4 set
     - Cleared, but left set if a saturated beat leaves in the cycle of
       that write
   * - Any other cycle
     - Held

Release 1.2 made the change in the metal and via layers of release 1.1 with
twelve of its spare cells (see Spare cells). The sticky register was the
spare flop of the output stage's cluster ``spare_17``, read through a spare
inverter on its ``QN``, and the read value's bit 4 was formed at the control
unit's cluster ``spare_07``. In release 1.3 the bit is part of the RTL and of
the layout. Release 1.2's scripts are described in *Integration*,
section Late fixes, and its review in *Design review*, section Release 1.2.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Use
   * - M1, M2
     - Standard-cell rails
   * - M5, M6
     - Straps. M5 straps also cross each SRAM and connect to its M4 supply
       stripes
   * - M7
     - Straps, kept sparse because M7 also carries signals
   * - M8, M9
     - Mesh. The M9 straps are the block's ``VDD`` and ``VSS`` pins

Signals are routed on M1 to M7 only. The static IR drop must stay within 3%
of the supply on each rail, with the SRAMs at 4 mW (256x128), 2 mW (256x64)
and 1 mW (256x32). The drop is counted from the M9 pins, so any drop in the
chip grid above the block adds to it. SLVT cells may make up at most 35% of
the cells, and LVT is not limited.

Sizes and margins
-----------------

Die
~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Planned estimate
     - Measured, flow run 13
   * - Standard cells after synthesis
     - 30,000 cells, 4,000 um\ :sup:`2`
     - 38,727 cells, 5,096 um\ :sup:`2`
   * - Macros (LEF outlines)
     - 5,969 um\ :sup:`2`
     - 5,969 um\ :sup:`2`
   * - Core at 53% utilization
     - 18,810 um\ :sup:`2`
     - 21,139 um\ :sup:`2`
   * - Die, width by height
     - 194 by 97 um
     - 212.5 by 106.3 um

The first synthesis (flow run 1) gave 40,687 cells. The die of flow run 13
is kept as the fixed outline of 212.544 by 106.272 um. After placement
in flow run 13 the block held 42,515 cells, of which 38,347 were logic and the
rest taps and ties, against the requirement's estimate of 50,000 placed
cells. The macro area is fixed by the LEF outlines: three 16.72 by 84 um
transmit buffers, two 16.72 by 42 um kernel SRAMs and one 8.36 by 42 um
descriptor SRAM. The 84 um macros leave a strip of
about 18 um south of them for the subcarrier path and the ring node, after
their 1.08 um halo.

FIFO depths
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - FIFO
     - Entries
     - Reason
   * - Subcarrier
     - 20
     - Two groups of 8 beats and the head register, at most 17 in use (see
       Pipeline and latency)
   * - Timing word
     - 4
     - One word is taken per downstream symbol. Four entries let the timing
       unit run up to four symbols ahead of the one being processed. Beyond that
       ``tim_ready`` holds it, which is safe because words do not depend on
       the mapper
   * - Ring command, ring response
     - 8
     - A freed entry becomes visible to the writer about three cycles of its
       clock after the read, so about four entries are in flight when this
       node gets a command every ring cycle. Eight is the next power of two,
       as Gray pointers need, and covers table reads that wait for a free SRAM
       cycle. Overflow is safe in any case, because a command that finds the
       FIFO full is retried

Latency
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Cycles
   * - Descriptor read and registration
     - 2
   * - Setup reads
     - 3
   * - Passes
     - 32
   * - Complex product and accumulate of the last pass
     - 2
   * - Select and round, subtract, output register
     - 3
   * - Total, from the accepting edge to the transferring edge
     - 42
   * - Limit
     - 44
   * - Spare
     - 2

Timing budgets
~~~~~~~~~~~~~~

The budgets below are for SS (0.63 V, 100 C) at 889 ps with 27 ps of setup
uncertainty. They use the kit's Liberty figures at SS: about 90 ps from clock
to output of a scan flop, 25 ps of flop setup, 45 ps of clock-gate enable
setup, and for the SRAMs 218 ps from clock to ``rd_out`` and 50 ps of input
setup, raised to 240 ps and 55 ps by the 10% derate of their typical-only
views. Sign-off adds a 5% derate on the remaining cells and wires.

.. list-table::
   :header-rows: 1
   :widths: 22 28 15 35

   * - Path
     - From and to
     - Left for logic and wire
     - Note
   * - Stall to clock gates
     - ``stall_q`` to each clock-gate enable
     - 652 ps
     - 889 - 27 - 90 - 45, less about 75 ps because a gate sees the clock
       that much before the flops. A tree of four buffer levels with about
       150 um of wire needs about 250 ps
   * - Stall to SRAMs
     - ``stall_q`` to ``ce_in``
     - 717 ps
     - 889 - 27 - 90 - 55, including the one gate that combines the read
       slot
   * - Tap broadcast
     - Broadcast register to the first product stage in all eight lanes
     - 747 ps
     - 889 - 27 - 90 - 25. Each tap bit reaches 64 to 128 gate inputs over
       the lane column, about 150 ps of tree, which leaves about 600 ps for
       partial products and compression
   * - Descriptor
     - ``desc`` to the descriptor registers
     - 597 ps
     - 889 - 27 - 240 - 25, for the 12-bit offset sum and the range checks
   * - Transmit word
     - Buffer to the window and feed registers
     - 597 ps
     - Point select by ``s`` and the wire to the window column
   * - Kernel word
     - ``kern_a`` or ``kern_b`` to the broadcast register
     - 597 ps
     - Tap select and about 80 um of wire over the transmit buffers
   * - SRAM inputs
     - Registers to address and write data
     - 717 ps
     - 889 - 27 - 90 - 55
   * - ``fft_*`` to ``ready_q`` and the accept logic
     - Port to register
     - 481 ps
     - 889 - 356 - 27 - 25 (setup)
   * - ``stall_q`` to ``ready_q``
     - Through the next-cycle window at the west edge
     - 747 ps
     - 889 - 27 - 90 - 25, like every other branch of the stall tree
   * - ``ready_q`` to ``fft_ready``
     - Register to port
     - 416 ps
     - 889 - 27 - 356 - 90, for the reset gate, the wire and the output
       buffer. Port budgets count from the registers' mean clock arrival, so
       the insertion delay does not come off
   * - Clock crossings
     - Gray pointers, FIFO entries, reset views
     - 889 ps
     - Maximum delay, see Clocks and modes

The port budgets that the other paths at the ports start from are listed in
*Integration*, section Port timing.

IR drop
~~~~~~~

The IR drop is analysed at the typical corner, where the supply is 0.7 V, so
3% is 21 mV on each rail. The six SRAMs draw 17 mW, or 24 mA. The cell power
comes from the workload run of the testbench. The grid is planned to split
the 21 mV as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part of the grid
     - Share
     - Drop
   * - M8 and M9 mesh from the pins
     - 0.5%
     - 3.5 mV
   * - M5 to M7 straps
     - 1.0%
     - 7 mV
   * - M1 and M2 rails and the vias down to the cells and the SRAM stripes
     - 1.5%
     - 10.5 mV

Port drivers and loads
~~~~~~~~~~~~~~~~~~~~~~

The constraints drive every input, the clocks included, with
``BUFx2_ASAP7_75t_R`` and load every output with 2 fF. These stand for the
neighbouring blocks until the chip gives other figures.

Lane count and size
-------------------

The requirements accept 6 to 12 lanes, with throughput scaling as lanes/32.
One broadcast tap serves one zone, and zones change at every descriptor group
of 16 subcarriers, so a lane group must not span two descriptors. Only 8 of
the counts from 6 to 12 divides 16. At any other count a group whose two
descriptors differ needs two frames. Where zones change at every descriptor
group, as they do next to an upstream band, 11 lanes then take 15,360 cycles
instead of 11,171, and 6 lanes take 23,040, more than the 22,497 cycles of a
symbol. The lane count is therefore fixed at 8 (see *Design review*, B1), and
the size estimate is corrected from the first synthesis instead.

.. list-table:: Planned size
   :header-rows: 1
   :widths: 70 30

   * - Unit
     - Estimated cells
   * - Lanes (8)
     - 18,000
   * - Window and feed registers
     - 3,000
   * - Subcarrier FIFO, round, subtract, output
     - 2,500
   * - Group former, descriptor, kernel unit
     - 1,500
   * - Transmit buffer and alignment
     - 1,500
   * - Ring node, FIFOs, registers
     - 2,500
   * - Stall, control, clock gates
     - 1,000

That is about 30,000 synthesized cells. The synthesized netlist has about
38,700 cells instead (see *Die* above). Synthesis flattens the units, so the
count is known for the whole block only. A synthesis of the transmit unit on
its own gave about 3,500 cells against the 1,500 planned, mostly its capture
registers. No logic is added to reach a size.

Reference model
---------------

The reference model (``model/alic_model.py``) is a Python class, ``Alic``,
with one method for each kind of transfer at the ports. It has no command
line of its own. You drive it from a short script, such as
``model/run_model.py``, and it returns every output beat and every ring
response bit-exact as the block produces them.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Method
     - Transfer
   * - ``ring(word)``
     - One ring command for this node (52-bit word). Returns the response
       word
   * - ``map_beat(sos, index, i, q)``
     - One accepted upstream point
   * - ``tim_word(word)``
     - One timing word
   * - ``fft_beat(sos, index, i, q)``
     - One accepted downstream beat. Returns ``(sos, index, i, q)`` of its
       output beat
   * - ``reset_core()``
     - A core reset. The tables are kept

The model raises ``ModelError`` when your vectors break a rule that
*Interface* puts on the neighbouring blocks, for example a symbol that has
no timing word, an upstream symbol that is named before it is complete, or
a zone or descriptor that is used before all of it was loaded (both halves
of a zone, 32 taps).

Vector files
~~~~~~~~~~~~

The model and the testbench share one file format. Each file holds one
transfer per line in hexadecimal, and text after ``//`` is ignored.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - File
     - Digits
     - Fields
   * - ``fft.mem``
     - 12
     - ``sos`` in bit 44, index in 43:32, I in 31:16, Q in 15:0
   * - ``eq.mem``
     - 12
     - As ``fft.mem``, one output beat for each input beat
   * - ``map.mem``
     - 7
     - ``sos`` in bit 27, index in 26:16, I in 15:8, Q in 7:0
   * - ``tim.mem``
     - 4
     - The timing word
   * - ``ring_cmd.mem``, ``ring_rsp.mem``
     - 13
     - Ring word, laid out as in *Interface*, section Control ring
   * - ``ring_slot.mem``
     - 8
     - Bits 11:0 give the downstream symbol before which the command is
       sent. Bit 15 marks a word for another node

Running your vectors
~~~~~~~~~~~~~~~~~~~~

``model/run_model.py VECTORS OUTPUT`` reads ``fft.mem``, ``map.mem``,
``tim.mem``, ``ring_cmd.mem`` and ``ring_slot.mem`` from the folder
``VECTORS`` and writes ``eq.mem`` and ``ring_rsp.mem`` into ``OUTPUT``. It
gives the model every upstream point and timing word first, and sends each
command before the downstream symbol that its slot names. Without
``ring_slot.mem`` every command is sent before the first symbol. It handles
no core reset. For a case with one, call ``reset_core()`` at the reset and
continue the same way.

The example below loads zone 0 with one tap (1024 on tap 8 of symbol A, zero
elsewhere), enables descriptor 0 on zone 0 and sets ``CONTROL`` bit 0. The
upstream symbol has the point (16, 0) at index 0 and ends at 2047, and the
timing word ``8000`` names it as symbol A. Beat 0 then loses
(1024 x 16 + 1024) >> 11 = 8, and beat 1 sees only zero points.

.. code-block:: text

   $ mkdir -p mine
   $ { for a in $(seq 0 15) $(seq 512 527); do
         data=0; [ $a -eq 8 ] && data=400000
         printf '11%03x%08x\n' $a 0x$data
       done
       printf '1140000001000\n1180000000001\n'; } > mine/ring_cmd.mem
   $ printf '8001000\n7ff0000\n' > mine/map.mem
   $ printf '8000\n' > mine/tim.mem
   $ printf '100000640000\n000100640000\n' > mine/fft.mem
   $ model/run_model.py mine mine_out
   run_model: 2 eq beats and 34 ring responses in mine_out
   $ cat mine_out/eq.mem
   1000005c0000
   000100640000

Beat 0 leaves with I = 100 - 8 = 92 (``5c``), and beat 1 unchanged. The
responses in ``mine_out/ring_rsp.mem`` echo each write with op 3 and no
error flag.

Comparing with the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench takes its case from ``+test=NAME`` and reads every file of
``tests/cases/NAME/``: ``header.mem`` (counts, the reset and stall plan of
the case), ``fft.mem``, ``map.mem``, ``tim.mem``, ``symbol.mem`` (how many
upstream points must be sent before each downstream symbol starts),
``ring_cmd.mem`` and ``ring_slot.mem`` as stimulus, and ``eq.mem``,
``eq_late.mem``, ``ring_rsp.mem`` and ``ring_late.mem`` as expected values.
It compares every output beat, all 45 bits of ``eq_sos``, ``eq_index``,
``eq_i`` and ``eq_q``, in order with ``eq.mem``, and every response to a
command of this node with ``ring_rsp.mem``. Any difference fails the run,
so the block must match the model bit for bit. The ``*_late.mem`` files
differ from the others only in the case ``race``, where a ``CONTROL`` write
may land either side of a start of symbol. The bench then accepts either
value, as long as no symbol mixes the two.

``model/make_cases.py`` writes the cases from the model, and
``make cases`` checks that they come out unchanged. To write them
elsewhere, set the folder before you call it:

.. code-block:: text

   $ python3 -c "import sys; sys.path.insert(0, 'model'); import make_cases; \
       make_cases.CASES = '/path/to/cases'; make_cases.main()"
   $ diff -r /path/to/cases tests/cases && echo identical

``model/run_model.py``, run on each case that has no core reset (every case
but ``reset_core``, ``retry_order`` and ``saturated``), reproduces that
case's ``eq.mem`` and ``ring_rsp.mem`` exactly, apart from the title line
that marks a generated file. To run your own vectors through the testbench,
write them as a case
of ``model/make_cases.py`` (the class ``Case`` adds ``header.mem``,
``symbol.mem`` and the slots), put the folder under ``tests/cases/``, and
add ``+test=NAME`` to the bench runs in ``design.json`` before
``make bench``.
