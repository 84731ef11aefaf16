Interface
=========

This page gives everything that can be seen at the ports and registers of
``alic``. A testbench can be written from it and from the arithmetic in the
plan (see *Arithmetic* in the plan) without reading the RTL.

Ports
-----

Every core port is sampled and driven on the rising edge of ``clk``. Every
ring port is sampled and driven on the rising edge of ``ring_clk``. A
valid/ready transfer takes place on an edge where both are high. The block
drives every ready low while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``fft_valid``
     - in
     - 1
     - clk
     - Downstream beat present
   * - ``fft_ready``
     - out
     - 1
     - clk
     - Beat accepted on this edge if ``fft_valid`` is high. Registered, see
       Downstream path
   * - ``fft_i``, ``fft_q``
     - in
     - 16 each
     - clk
     - Subcarrier value after the FFT, two's complement
   * - ``fft_index``
     - in
     - 12
     - clk
     - Subcarrier index ``k``, 0 to 4095
   * - ``fft_sos``
     - in
     - 1
     - clk
     - First beat of a downstream symbol
   * - ``eq_valid``
     - out
     - 1
     - clk
     - Result beat present
   * - ``eq_ready``
     - in
     - 1
     - clk
     - Equalizer takes the beat
   * - ``eq_i``, ``eq_q``, ``eq_index``, ``eq_sos``
     - out
     - 16, 16, 12, 1
     - clk
     - Result, with the index and start flag of its input beat
   * - ``map_valid``, ``map_ready``
     - in, out
     - 1
     - clk
     - Upstream transmit point handshake
   * - ``map_i``, ``map_q``
     - in
     - 8 each
     - clk
     - Pre-equalized transmit point, two's complement
   * - ``map_index``
     - in
     - 11
     - clk
     - Point index, 0 to 2047
   * - ``map_sos``
     - in
     - 1
     - clk
     - First point of an upstream symbol
   * - ``tim_valid``, ``tim_ready``
     - in, out
     - 1
     - clk
     - Timing word handshake
   * - ``tim_word``
     - in
     - 16
     - clk
     - Timing word, one per downstream symbol
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - Ring slot in use
   * - ``ring_in_data``
     - in
     - 52
     - ring_clk
     - Ring word
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 52
     - ring_clk
     - Ring slot to the next node, two ``ring_clk`` cycles after it came in
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     -
     - Scan chains 0 to 7 (chains 0 to 6 on ``clk``, 7 on ``ring_clk``)

In functional mode ``scan_en`` and ``test_mode`` are held low. Before scan
insertion ``scan_out`` is driven low.

Downstream path
---------------

Beats arrive in ascending index order within a symbol, each symbol starting
with a beat that has ``fft_sos`` high. Every accepted beat leaves on the
``eq_*`` port exactly once, in the order of acceptance, with its own
``eq_index`` and ``eq_sos``. Only ``eq_i`` and ``eq_q`` change:

* ``eq = sat16(fft - leak)`` for I and Q separately, where ``leak`` is the
  rounded 32-tap sum defined in the plan for subcarrier ``k``.
* ``leak`` is zero when cancellation is not applied for the symbol, when the
  descriptor of group ``k >> 4`` has its enable bit clear, for every beat
  of a symbol whose timing word is in error, and for beats that arrive after
  a core reset and before the first ``fft_sos`` beat.

The output values never depend on stalls on any port. ``eq_valid`` stays
high, and ``eq_i``, ``eq_q``, ``eq_index`` and ``eq_sos`` unchanged, until
the edge that transfers the beat.

Once the FFT raises ``fft_valid``, it must keep it high and hold
``fft_i``, ``fft_q``, ``fft_index`` and ``fft_sos`` unchanged until the
edge that accepts the beat. ``fft_ready`` comes from a register. It is high
in a cycle only when a beat was presented and not accepted in the cycle
before, and that beat can be accepted now (it joins the open group, or the
block can start a new group). A beat is therefore accepted at the earliest
one cycle after it is first presented, and beats are accepted at most every
other cycle. The FFT must raise ``fft_valid`` without waiting for
``fft_ready``, because ``fft_ready`` never rises for a beat that has not been
presented. Apart from ``rst_n``, which drops it at once, ``fft_ready`` depends
on no input in the same cycle. It is low in the first cycle after a core reset
ends, so a beat held across the reset is accepted in the second.

Subcarrier groups
~~~~~~~~~~~~~~~~~

The eight indices that share ``index[11:3]`` form a lane group. Beats of one
group are processed together. A group is closed by its beat with
``index[2:0] = 7``, or by a presented beat that cannot join it: one in
another lane group, one with ``fft_sos`` high, or one whose index is not
above the previous accepted beat's index. The last case also sets the sticky
status bit ``ORDER`` (a descending or a repeated index). A beat with
``fft_sos`` high is never compared with the beat before it, so it never sets
``ORDER``. The beat that closed the group starts a new one, even when it has
the same ``index[11:3]``, and is processed normally.

A group that has been started but not closed is held open for as long as no
beat is presented. The block does not time a group out.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With ``eq_ready`` high and the needed timing word and upstream symbols
available, a symbol of 3,840 contiguous subcarriers that starts at a multiple
of 8 is accepted in at most 15,360 cycles, counted from the edge that
accepts its first beat to the edge that accepts its last. The latency of a
beat, from the edge that accepts it on ``fft_*`` to the edge that transfers
it on ``eq_*``, is at most 44 cycles in any run without stalls, whatever the
pattern of indices. Stalls here are ``eq_ready`` low and waits for the timing
word or the upstream symbols. Gaps between FFT beats are not stalls.

Upstream path
-------------

The mapper presents each upstream symbol as points in strictly ascending
``map_index`` order, the first with ``map_sos`` high. A symbol carries at
most 1,920 points, and the block takes them all within the symbol's 20 us
period. A symbol with no point
in the band is presented as one zero point. Points not presented read as
zero.

A symbol is complete when either of these has happened:

* the next ``map_sos`` beat is presented (``map_valid`` high, whether or not
  it is accepted), or
* its point with ``map_index = 2047`` is accepted.

The mapper ends the last symbol of every burst with a point at index 2047,
a zero point where it carries no data, so that the symbol completes without
waiting for the next burst. A point whose index is not above the last point
kept of the same symbol is dropped and sets the sticky status bit
``MAP_ORDER``. After the points 50 and 45, for example, the point 47 is
compared with 50.

Upstream symbols are numbered modulo 4 in the order in which their
``map_sos`` beats are accepted, continuously across bursts. The first symbol
whose ``map_sos`` beat is accepted after a core reset is number 0. Points
that arrive after a core reset and before the first ``map_sos`` beat are
taken and dropped.

``map_ready`` can be low on any cycle, for example while no transmit
buffer is free for a new symbol or while a completed symbol is zero-filled.
A buffer is free once its symbol has been released (see *Timing word*
below). A ``map_sos`` beat accepted while no transmit buffer is free waits in
the block with the point after it. That symbol is counted, and that point
checked for ``MAP_ORDER``, when a buffer is free.

Timing word
~~~~~~~~~~~

The timing unit sends one word for every downstream symbol, in symbol order,
without waiting for the mapper. The first word after a core reset belongs to
the first downstream symbol whose ``fft_sos`` beat is accepted after the
reset. The timing unit and the mapper restart their numbering with the core
reset.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - 15
     - ``A``: symbol ``n`` overlaps the FFT window
   * - 14
     - ``B``: symbol ``n + 1`` (modulo 4) overlaps the FFT window
   * - 13
     - Reserved, write 0, ignored
   * - 12:11
     - ``n``. With neither symbol present, the number of the next upstream
       symbol to start in the timing unit's schedule, which the mapper may
       not have sent yet
   * - 10:0
     - Boundary between A and B in the window, in units of two samples,
       kept in the ``TIMING`` register only

The block takes a word when it accepts the first beat of a downstream
symbol (``fft_sos`` high), and holds that beat's group until the word has
arrived. The first symbol of a word is ``m``: ``n + 1`` when only B is
present, ``n`` otherwise. The block keeps ``base``, the ``m`` of the last
word taken, which is 0 after a core reset. With ``d = (m - base) mod 4``:

* ``d`` of 0, 1 or 2: every symbol numbered ``base`` up to ``m - 1`` is
  released, and ``base`` becomes ``m``. The symbol's frames then wait until
  every symbol that the word marks present is complete. An absent symbol
  adds zero to every sum.
* ``d = 3``: the word names a symbol that has already been released. The
  whole downstream symbol passes with zero leakage, no buffer is released,
  ``base`` is kept and the sticky status bit ``RELEASED`` is set.

A released symbol frees its buffer at once, even while its points are still
arriving. The rest of its points, and every point of a released symbol that
starts only after its release, are taken and dropped. Points of a released
symbol are dropped without the order check and never set ``MAP_ORDER``.

At most seven upstream symbols may be released before their ``map_sos`` beat
is accepted. The mapper may therefore run up to seven symbols behind the
timing unit's schedule.

The timing word, the wait and the release apply whether or not cancellation
is enabled.

Control ring
------------

The ring is a daisy chain of nodes on ``ring_clk``. The node in ``alic``
takes one word per cycle from ``ring_in_*`` and drives it, or its
replacement, on ``ring_out_*`` two cycles later, since both ring ports are
registered. A slot with
``ring_in_valid`` low is empty. The node number ``NODE`` is a parameter of
``alic``, 1 by default.

.. list-table:: Ring word
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 51:48
     - node
     - Node that the word is addressed to
   * - 47
     - retry
     - Set by a node that could not take the command
   * - 46
     - error, first
     - In a response, the error flag, set for a refused command. In a
       retried command, the first flag, set in the first retried command
   * - 45:44
     - op
     - 1 write, 2 read, 3 response, 0 reserved
   * - 43:32
     - address
     - Register address
   * - 31:0
     - data
     - Write data, or read data in a response

A word is a command for the node when it is valid, addressed to ``NODE``,
has op 1 or 2, and has the error flag clear or the retry flag set. The node
takes each such command or retries it (see Retry below). Every other word
passes unchanged. A taken command leaves an empty slot. The command goes
through an eight-entry command FIFO to the core, which executes commands one
at a time in order, and returns one response for each through an eight-entry
response FIFO. The node puts each response into the next empty slot, its own
freed slot included. A response has the node number, op 3, the command's
address, the error flag as below, and as data the read value for a read or
the write command's 32 data bits as sent.

Retry
~~~~~

A command for the node is returned with its retry flag set, and has no
effect, when:

* the command FIFO is full,
* the core, or the core end of either FIFO, is in reset, or
* an earlier command has been retried and the first retried command has not
  yet come round again and been taken.

The first retried command comes back with bit 46 (first) set as well, and
every later one with bit 46 clear. A first retried command that is refused
again goes back with its first flag still set. The ring controller must send
retried words again exactly as they came back, with both flags as returned,
in their original order and ahead of any new command for this node.

While a retry is pending, the node takes only the word that has both the
retry and the first flag set, and retries every other command for it,
including a new command equal to the retried one. Once that word has been
taken, the later resent words (retry set, first clear) and then new commands
are taken normally. Accepted commands therefore keep their program order. The
node keeps no copy of the retried command.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 62

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000-0x3FF
     - ``KERNEL``
     - RW
     - One tap per address. Bit 9 is the symbol (0 for A, 1 for B), bits
       8:4 the zone, bits 3:0 the tap ``t = d + 8``. Data bits 23:12 are I,
       11:0 are Q, 31:24 read 0
   * - 0x400-0x4FF
     - ``DESC``
     - RW
     - Descriptor of group ``address[7:0]``. Data bits 11:0 are the signed
       index offset ``o``, bit 12 the enable ``e``, bits 20:16 the zone
       ``z``. Other bits read 0
   * - 0x800
     - ``CONTROL``
     - RW
     - Bit 0 is the cancellation enable request. Bits 31:1 read 0. Reset 0
   * - 0x801
     - ``STATUS``
     - RO, W1C
     - Bit 0 ``APPLIED``, the enable in force (read only). Sticky bits, each
       cleared by writing 1: bit 1 ``ORDER``, bit 2 ``RELEASED``, bit 3
       ``MAP_ORDER``, bit 4 ``SATURATED`` (from release 1.2). Bits 31:5
       read 0. Reset 0
   * - 0x802
     - ``TIMING``
     - RO
     - Last timing word taken, bits 15:0
   * - 0x803
     - ``DS_COUNT``
     - RO
     - Downstream symbols started since the core reset, modulo 2^32
   * - 0x804
     - ``US_COUNT``
     - RO
     - Upstream symbols started since the core reset, modulo 2^32. A
       symbol counts when the block starts it in a transmit buffer or drops
       it as released, so dropped symbols count

``SATURATED`` is set in the cycle after a beat leaves the subcarrier FIFO for
the output queue with its I or Q result saturated, that is, when the
difference of the beat and its rounded leakage does not fit in 16 bits and
the result is forced to 0x7FFF or 0x8000. A result that equals 0x7FFF or
0x8000 without such an overflow does not set it. With cancellation off the
leakage is zero, so no beat sets it. As for the other sticky bits, a write
to ``STATUS`` with bit 4 set clears it unless a saturated beat leaves the
FIFO in the cycle of that write, in which case the bit stays set. A core
reset clears it.

Reading any other address returns 0 with the error flag. Writing any other
address, or a read-only register, has no effect and returns the error flag.
Writing 0x801 with bit 0 set does not change ``APPLIED``.

The tables are SRAMs and keep their contents through a reset of either
domain. Their contents after power-up are unknown, so the kernel and
descriptor tables must be loaded before cancellation is first enabled.

Enable
~~~~~~

The enable request is applied at the next downstream start of symbol: the
value of ``CONTROL`` bit 0 when the core accepts a ``fft_sos`` beat holds for
that whole symbol and is shown as ``STATUS.APPLIED``. Which symbol first sees
a new value depends on when the write crosses into the core, so software
reads ``STATUS`` to learn it.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Table write while ``CONTROL`` bit 0 or ``APPLIED`` is 1
     - Refused: no effect, response with the error flag. Every symbol in
       flight keeps the table it started with
   * - Table write while both are 0
     - Written. A kernel write changes only its own tap
   * - Ring read of a table against the pipeline's reads of the same SRAM
     - The ring read waits for a cycle in which the pipeline does not read
       that SRAM. The value read and the output stream are unaffected
   * - ``CONTROL`` write against a ``fft_sos`` beat
     - Order free. The new value holds either from that symbol or from the
       next. No symbol sees a mixture
   * - Commands retried after a full FIFO
     - Executed in program order, as under *Retry*
   * - A new command equal to a retried one
     - Retried, and executed after the retried commands, in program order
   * - Two commands to the same address
     - Executed in the order in which they were taken
   * - Timing word against the mapper's points
     - Order free. A word may arrive before or after the points of the
       symbols that it names. The frames wait for both
   * - Timing word that names a released symbol (``d = 3``)
     - Zero leakage for that downstream symbol, ``RELEASED`` set
   * - Downstream index not above the previous one of the same symbol
     - The beat starts a new group, ``ORDER`` set, the beat is processed
   * - Upstream index not above the last one kept of the same symbol
     - The point is dropped, ``MAP_ORDER`` set
   * - ``STATUS`` write with bit 4 set against a saturated beat leaving the
       subcarrier FIFO in the same cycle
     - ``SATURATED`` stays set

Resets
------

Each domain has its own active-low reset, which may be asserted at any
time and for any length. Assertion takes effect at once, without a clock
edge.

A core reset alone:

* stops accepting on ``fft_*``, ``map_*`` and ``tim_*`` at once
  (``*_ready`` low), drops every beat in flight and drives ``eq_valid`` low;
* clears ``CONTROL``, ``STATUS``, ``TIMING``, both counters, the timing word
  FIFO and the transmit buffers' state, and sets ``base`` to 0;
* makes the ring node retry every command for it, while words for other
  nodes pass unchanged. Commands still in the command FIFO are discarded,
  and so are responses not yet sent. The node keeps retrying until the core
  end of both FIFOs has left reset, which is never before the ring domain has
  seen the core reset end.

In the ring cycle in which a core reset asserts, the ring node still decides
from the reset state registered at the start of that cycle. A command that it
takes in that cycle is discarded with the command FIFO's contents and gets no
response. A response that it sends in that cycle still goes out whole.

A ring reset alone:

* drives ``ring_out_valid`` low, discards both FIFOs' contents, and clears
  the retry state;
* leaves the core running. A command that the core had already taken is
  completed, and its response is discarded. The core end of both FIFOs is
  held in reset until the core domain has seen the ring reset end.

A domain leaves reset on the second edge of its own clock after its reset
input rises, because the reset synchronizers release after two flops. The
ring node drops every word sampled up to and including the edge on which its
domain leaves reset, and takes or passes the word sampled on the next edge.
The core readies stay low until the core domain has left reset.

After either reset ends, the block accepts a transfer on the first cycle in
which its ready is high, and every port works normally from then on.

In test mode (``test_mode`` high) the reset synchronizers are bypassed, and a
core or ring reset must then last longer than two ``ring_clk`` periods for the
FIFO ends to clear together.
