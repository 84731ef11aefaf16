Design review
=============

The plan of ``alic`` was reviewed before design work by working concrete
cases through it, and a second time later against the same plan. The table
keeps every case that failed, with the fix now in the design and the
testbench run, assertion or flow run that covers it. IDs O, L and B come from
the first review (ordinary operation, limits and mode changes, budgets), and
IDs R2 from the second. IDs R3 come from a review of the change to a
registered ``fft_ready``, made after flow run 16 missed the 150 ps
port-to-port path from ``fft_index`` to ``fft_ready`` at SS. The testbench runs are named as in the testbench
(``workload``, ``stalls``, ``gaps``, ``bursts``, ``reset_core``,
``reset_ring``, ``ring``, ``errors``, ``race``, ``rate``). IDs T come from the
testbench itself. IDs E come from the review of release 1.2, which added
``STATUS.SATURATED`` as a metal-only change of release 1.1 (*Specification*,
section STATUS.SATURATED). IDs F are faults found after release 1.2. F1 to F3
are mended in the RTL of release 1.3, and F4 in the documents.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - The next group's first beat was accepted only when its frame could
       start, so each frame took 37 cycles and a symbol of 3,840 subcarriers
       took 17,760 cycles against 15,360.
     - Serious
     - The acceptance window opens in pass 26 of the running frame, and the
       next group's descriptor and setup reads use passes 27 to 31, so its
       pass 0 follows pass 31.
     - ``workload`` (``FIGURE symbol_cycles``, at most 15,360)
   * - O2
     - A read in cycle t followed by a stall from t+1 left the consumer to
       take ``rd_out`` after the kit model had made it unknown, and every lane
       of the group went wrong.
     - Serious
     - Each SRAM wrapper has a capture register that loads in the cycle after
       every pipeline read, whatever the stall. The next read of an SRAM is
       issued no earlier than the last use of the previous word.
     - ``stalls`` against the unstalled run, and gate-level simulation
   * - O3
     - With a registered ``fft_ready``, a beat that closed a group early was
       accepted at once and waited for the running frame, 68 cycles against
       44.
     - Serious
     - ``fft_ready`` is qualified combinationally by group membership (150 ps
       port to port), and a new symbol's first beat is accepted only when no
       frame runs.
     - ``gaps`` (``FIGURE latency_cycles``, at most 44)
   * - O4
     - Lanes 0 to 2 arrived and ``fft_valid`` stayed low. The frozen input
       register kept ``fft_ready`` low, cause 2 dropped, and lane 3 was
       subtracted before its beat arrived.
     - Serious
     - The input register and the FIFO write side stay outside the freeze,
       and cause 2 holds until the beat is written or its group is closed.
     - ``stalls`` with long FFT gaps inside groups
   * - O5
     - A ring write in an idle kernel cycle mid-frame summed new taps with
       old ones, and which frame saw it depended on the crossing and on
       stalls.
     - Serious
     - Table writes are executed only while cancellation is disabled and
       not applied, and are refused with the error flag otherwise.
     - ``ring`` (write while enabled, then a load while disabled)
   * - O6
     - The window read schedule had too few reads, because the first eight
       points can straddle two words and the shift needs a third word soon
       after.
     - Minor
     - Three words are read before each half and a fourth when the offset
       needs it.
     - RTL assertion of one access per SRAM per cycle
   * - L1
     - ``eq_ready`` rose while ``stall_q`` was still high, the beat was
       transferred, and the frozen output register presented it again.
     - Serious
     - The output register and its skid buffer advance on ``eq_ready``
       outside the freeze, and cause 1 comes from the skid fill level.
     - ``stalls`` with random ``eq_ready``
   * - L2
     - Closing a burst's last symbol on the timing word raced the mapper's
       late points, and a window with idle samples before a burst's first
       symbol could not be described.
     - Serious
     - The word carries A and B present bits. A symbol completes on the next
       ``map_sos`` presented or on its point 2047, and every burst ends with
       point 2047.
     - ``bursts``
   * - L3
     - After a core reset alone the block numbered the next symbol 0 while
       the timing unit called it 3, and cancelled with the wrong pair.
     - Serious
     - Numbering restarts at 0 with every core reset and runs modulo 4
       across bursts. The mapper and the timing unit restart with the reset
       (see R2-5).
     - ``reset_core``
   * - L4
     - A disable write was retried on a full FIFO, the later kernel writes
       and the enable write were taken, and the disable was applied last.
     - Serious
     - Retry is sticky until the first retried command comes round again.
     - ``ring`` (FIFO overfilled, final state in program order)
   * - L5
     - Synchronously reset readies stayed high for a cycle after ``rst_n``
       fell, and the ring node could not know that the core was in reset.
     - Minor
     - Each reset is brought into each domain by an asynchronously asserting
       synchronizer, and every ready and the ring accept use the right one.
     - ``reset_core``, ``reset_ring`` (first-cycle access after each reset)
   * - L6
     - Beats 96, 99, 97 put 97 into a slot that was already closed and
       shifted every later pairing.
     - Minor
     - A beat whose index is not above the previous one closes the group
       and sets ``ORDER``.
     - ``errors`` (descending and repeated index)
   * - B1
     - The sizing rule picked 11 lanes. With a zone change at every
       descriptor group that takes 15,360 cycles against 11,171, and 6 lanes
       take 23,040, over the 22,497-cycle symbol.
     - Serious
     - The lane count is fixed at 8, the only count from 6 to 12 that
       divides 16, and the size estimate is corrected from the first
       synthesis.
     - ``workload`` (zone change at every descriptor group), lane count and
       throughput goals
   * - B2
     - An ICGx1 driving 32 flops adds about 130 ps, which with the trunk
       from the southwest corner passes the 350 ps insertion limit.
     - Minor
     - An ICGx1 drives at most 16 flops, larger gates are chosen by load,
       and the clock cells are LVT.
     - Insertion and skew check on the clock-tree database
   * - R2-1
     - With a 25 us downstream and a 21 us upstream period, the buffers held
       5, 6 and 7 while the mapper waited with 8. The word that would free 5
       and 6 waited for the mapper's last point of 8, so the block deadlocked.
     - Serious
     - The timing unit sends words without waiting for the mapper. A symbol
       completes on the next ``map_sos`` presented or on its point 2047, the
       last symbol of every burst ends with point 2047, and bit 13 of the
       word is reserved.
     - ``bursts`` (skipped pair)
   * - R2-2
     - A kernel read, a ring read in the next cycle and then a stall left
       the ring's word in the capture register, which then gave the second
       tap to all eight lanes.
     - Serious
     - The pipeline capture register loads only after a pipeline read, and
       ring reads have their own capture register.
     - ``ring`` and ``stalls`` (ring reads during traffic with random
       stalls)
   * - R2-3
     - A word with neither symbol present released every complete buffer,
       including the next burst's first symbol that the mapper had buffered
       during an equalizer stall, so the output depended on stalls.
     - Serious
     - Numbering runs modulo 4 continuously across bursts. A word with
       neither symbol carries the next symbol's number, and only symbols
       from ``base`` to ``n - 1`` are released.
     - ``bursts`` (mapper ahead of a stalled equalizer across a gap)
   * - R2-4
     - A group whose first beat was slot 7 still spent an output cycle on
       each of slots 0 to 6, and lane 7 left after 47 or 48 cycles.
     - Serious
     - The lane result is selected by ``index[2:0]`` of the beat at the FIFO
       head, so unfilled slots take no output cycle.
     - ``gaps`` (``FIGURE latency_cycles``)
   * - R2-5
     - A core reset emptied the timing-word FIFO while the timing unit kept
       running, and every later downstream symbol got its successor's word.
     - Serious
     - The timing unit and the mapper restart with every core reset, and the
       first word after it belongs to the first ``fft_sos`` beat accepted
       after it.
     - ``reset_core``
   * - R2-6
     - A 4 ns core reset cleared the core end of the command FIFO while the
       ring end kept its write pointer until the next ring edge, so old
       commands ran again.
     - Serious
     - Each FIFO end is held in reset until the other domain's view of every
       reset has been released, and the ring node retries meanwhile.
     - ``reset_core`` (4 ns pulse after a ``ring_clk`` edge)
   * - T1
     - A ring read of a table while the FFT left a group open waited for
       ``stall_q`` to fall, which held for as long as the FFT stayed idle, so
       the ring hung.
     - Serious
     - Ring accesses take any cycle in which the pipeline issues no read,
       stalled cycles included.
     - ``ring`` (table reads with a group held open), ``rate`` (12 table
       reads while the FFT holds a group open for 2,000 cycles). In every
       run, a command sent while the FFT holds a group open must be
       answered within 16 ring cycles, and an idle core answers in 6
   * - T2
     - A ``CONTROL`` write close to a start of symbol could apply to that
       symbol or the next, and no test showed that a symbol never sees a
       mixture.
     - Minor
     - No change to the design. The outcome is stated as order free in
       *Interface*, section Enable.
     - ``race``
   * - T3
     - No run paced the mapper at one upstream symbol of 1,920 points in
       each 20 us symbol (22,497 cycles), so a ``map_ready`` that could not
       keep that rate would have passed every run.
     - Minor
     - No change to the design. The run ``rate`` releases each symbol's
       points in bursts of 64 every 703 cycles while the downstream side
       processes full symbols, and fails a symbol that is not taken within
       its period.
     - ``rate`` (each symbol taken by cycle 20,451 of 22,497, the last one
       with its point 2047 by cycle 21,091)
   * - R3-1
     - With the FFT holding ``fft_valid`` high through the power-up reset, a
       ready register without a reset of its own stays unknown, and the
       unknown reaches the accept logic when the reset ends.
     - Minor
     - ``ready_q`` has a synchronous reset and falls after every accept.
       ``fft_ready`` is low in the first cycle after a core reset, and a beat
       held across it is accepted in the second.
     - Four-state check with ``fft_valid`` high from time 0; ``reset_core``
       (beat held across a core reset)
   * - R3-2
     - If the stall froze ``ready_q`` or the open group, a beat accepted
       under an ``eq_ready`` stall left ready high, and the next lane group's
       first beat was taken outside the window, about 14 cycles over the
       latency limit. A frozen last index let a repeated index join a group.
     - Minor
     - ``ready_q`` and the group former's write side are in the list of
       registers that the stall never freezes.
     - ``stalls`` with the testbench assertions on accepts, against the
       unstalled run
   * - R3-3
     - The budget table still held the removed port-to-port path and gave
       none for the new paths through ``ready_q``.
     - Minor
     - Three rows replace it: port to ``ready_q`` (481 ps), ``stall_q`` to
       ``ready_q`` (747 ps) and ``ready_q`` to the pin (416 ps).
     - Sign-off timing of the rebuilt block
   * - R3-4
     - An FFT that waits for ``fft_ready`` before it raises ``fft_valid``
       deadlocks on its first beat.
     - Minor
     - *Interface* states that the FFT raises ``fft_valid`` without waiting
       for ``fft_ready`` and holds the beat until it is accepted.
     - Testbench driver assertion on held beats
   * - R3-5
     - A next group's first beat that is first presented in pass 26 is
       accepted in pass 27, not in pass 26 as the plan said, and beat ``i``
       of a group can be accepted no earlier than cycle ``2i``.
     - Minor
     - Text corrected. Output values do not change, and the latency stays
       at most 42 cycles.
     - ``workload`` (``FIGURE symbol_cycles``), ``gaps``
   * - E1
     - ``SATURATED`` read with the wrong polarity. The spare flop
       ``SDFHx1`` has only ``QN``, and its ``D`` takes the synchronous reset
       through a spare gate, so the flop holds the true value. Read from
       ``QN`` directly, bit 4 reads 1 after reset, a write of 1 can never
       clear it, and a hold term fed from ``QN`` toggles every cycle.
     - Serious
     - A spare inverter on ``QN`` gives ``SATURATED`` and drives both the
       hold term and the net to the control unit.
     - The patched bench's reset, set and clear cases in gate simulation of
       the ECO netlist, and equivalence with the patched RTL
   * - E2
     - The change's configuration would judge release 1.1's RTL and bench.
       With the release design file, the rtl check compares the ECO netlist
       with rtl/, where bit 4 is 0, and bench, coverage, mutants and gate
       simulation never run the patched RTL.
     - Serious
     - ``make`` writes a design file for the patched copy with every path
       pointing into it (eco/write_design.py), and the change's
       configuration eco/alic_saturated.toml names that file. The
       four-state check runs on the copy too.
     - The change's sign-off run, with bench, mutants, coverage, gate
       simulation and the rtl check judged on the copy
   * - E3
     - The spare check fails on every spare that the change uses, because
       it requires each logic spare tied, dont_touch and open, and each
       spare flop's ``D`` on its tie cell.
     - Serious
     - A list in eco/ names the spares used (eco/saturated_spares.txt).
       With the list, the check holds those cells to their planned place,
       master and clock, with their inputs off the tie and their outputs
       connected, and the other spares to the rules of release 1.1. Without
       the list nothing changes.
     - The spare check passing on the change with the list, and failing
       once without the list and once with a used spare left out of it
   * - E4
     - Nothing ties the rebuilt base to the released layers. The record
       check allows 2% on each figure, and the frozen check compares only
       with whatever base was rebuilt.
     - Serious
     - A hash of release 1.1's base layers (the name, master, place and
       orientation of every instance, fill included) is taken once from the
       release database by eco/base_layers.py and committed as
       eco/base_layers.sha256. The ECO stage stops on any other hash.
     - The hash check passing on the rebuilt base, and failing once on a
       base with one cell moved
   * - E5
     - Each cluster has one ``XOR2x1``, while I and Q saturate separately.
     - Minor
     - The existing overflow selects are traced in the base netlist first,
       and a second ``XOR2x1`` is taken from the neighbouring grid cluster
       if one is missing.
     - The ECO's netlist edit record in runs/
   * - F1
     - The ring sent W1 (write ``CONTROL`` 1), W2 (write ``CONTROL`` 0), R1
       to R4 (reads of ``TIMING``) and W3, equal to W1, and a 0.8 ns core
       reset came just before W1 reached the node. W3 was taken in place of
       the resent W1, the commands were executed as W3, W1, W2, R1 to R4, and
       ``CONTROL`` read 0.
     - Serious
     - Bit 46 marks the first retried command, and the ring controller sends
       retried words again as they came back. While a retry is pending the
       node takes only the word with the retry and first flags set, and it
       keeps no copy of the command.
     - Bench case ``retry_order``
   * - F2
     - Words 0x1000 and 0x0000 released symbols 0 to 3 before the mapper had
       started them, and 0xC000 then named 4 and 5. The 2-bit count of
       symbols to drop wrapped, and symbol 0 was kept in place of 4.
     - Serious
     - The count of released symbols that the mapper has not started has
       3 bits, so up to seven are dropped exactly.
     - Bench case ``mapper_lag`` (lags of four to seven symbols)
   * - F3
     - The core reset reached the ring node's decisions without a register,
       so one reset edge could be sampled two ways. ``held_valid`` was set
       while the held word's clock gate missed its enable, and every command
       was retried from then on until a ring reset.
     - Serious
     - The ring node and the FIFO flags decide from copies of the end resets
       registered on their own clock. The raw resets reach only the flops
       that they clear and the gating of the ports.
     - Ring race simulation (tests/ring_race, ``make ring-race``) with
       unequal enable and data delays
   * - F4
     - The documents gave one ``ring_clk`` period as the shortest reset in
       test mode. With ``test_mode`` high the synchronized view of the core
       reset takes over only on the second ``ring_clk`` edge inside the
       pulse, so a pulse with one ring edge let the ring end out of reset
       early.
     - Moderate
     - *Interface* and *Integration* state that a core or ring reset in test
       mode must last longer than two ``ring_clk`` periods.
     - ``reset_core`` with ``test_mode`` high, whose short pulses last
       25 ns and meet the rule. No run tries a shorter pulse in test mode

Release 1.2
-----------

The review of release 1.2 worked through the patch and the planned netlist
edit of the change (runs/eco_saturated.rst), and its failing cases are
E1 to E5 above. The following were found sound on reading: the race between a write of
1 and a new event, the clear in the write's own cycle, the reset, the gating
of the event by the FIFO pop under a stall, and setup and hold on the two
long nets between ``spare_17`` and ``spare_07``. No slack figures of the
existing subtract path were at hand, so the timing of the event term that
taps it is left to the change's sign-off.

The change's sign-off on flow run 28 covered the findings as follows. E1:
gate simulation of the edited netlist passed all twelve runs of the patched
bench, and equivalence proved every register's next state against the
patched RTL's synthesis. E2: bench, coverage, mutants, gate simulation and
the rtl check ran on the patched copy and passed. E3: the spare check passed
with eco/saturated_spares.txt, and failed without it (34 problems) and with
``spare_11_buf_0`` left out (3 problems). E4: the hash check passed on the
rebuilt base and on the change's layout, and failed on a copy of the
release database with one buffer moved by one site. E5: both overflow
selects existed in the base netlist (``_19967_`` and ``_19830_``, each the
inverse of its channel's overflow), so no XOR2x1 was used. The worst new
paths had +105.6 ps of setup at SS and +36.6 ps of hold at FF. Routing and
drc of the change failed on faults that the review did not foresee, in the
flow's route step (runs/eco_saturated.rst). Once the held wiring carried
the router's patch rectangles and two clean-up rounds had routed the nets of
the last corner spacing faults again, the release run of release 1.2 (flow
run 41, one ``make signoff`` from a clean checkout) gave the change SIGNOFF
PASS with routing and drc among its checks, and repeated E1 to E4's checks
with the same results: gate simulation and equivalence passed, the bench,
coverage, mutants and rtl check passed on the patched copy, the spare check
passed with the list, and the base-layer hash was equal on the rebuilt base
and on the change's layout. The worst paths through the change's nets had
+105.4 ps of setup at SS and +37.0 ps of hold at FF.

Surviving mutants
-----------------

The mutation check of the sign-off leaves four mutants alive. Each of them
changes only timing that no port shows, or timing that *Interface* leaves
free, so no run can fail on it. They stay listed here with the runs that
were tried against them.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Mutant
     - Effect
     - Runs tried
   * - ``open_tag[0]`` stuck at 0 in the tag compare of stall cause 2
       (``stall_control``)
     - In every cycle in which the other terms of cause 2 hold, the tag of
       the banked sums equals the open group's tag, so a wrong tag can only
       drop stall cycles. Those cycles fall on an idle pipeline, with no
       setup step, frame or lane stage in flight. Over the runs, cause 2
       holds for about 13,800 cycles, all of this kind
     - All twelve. Cause 2 holds in ``stalls``, ``gaps``, ``ring`` and
       ``rate``
   * - ``next_tag_q[1]`` stuck at 1 (``frame_control``)
     - The same, through the tag of the banked sums
     - As above
   * - ``stall_q`` inverted as the hold condition of ``combine_tag_q``
       (``frame_control``)
     - The same, through the tag of the banked sums
     - As above
   * - ``fill_q[26]`` stuck at 1 in the packer's test for a cleared buffer
       (``tx_packer``)
     - The packer may fill buffer 2 where it would fill another free buffer
       that is not fully cleared either. Only ``map_ready`` moves, by at
       most one clearing pass of 256 cycles at the start of a symbol.
       *Interface* lets ``map_ready`` be low in any cycle, and ``rate``
       leaves about 1,400 cycles of each period spare
     - All twelve, with ``rate`` for the mapper's rate
