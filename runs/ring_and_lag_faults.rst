Retry order, mapper lag and reset sampling
==========================================

Three faults were found in the RTL of release 1.2 after its release. Each
broke a rule of *Interface*, and each is mended at its cause in the RTL of
release 1.3 (commit 012ec83), with a test that fails on the RTL before the
mend and passes after it. The RTL before the mend is release 1.1's RTL with
eco/saturated.patch applied (commit eb91bf7).

Retry order
-----------

The ring node kept the first retried command and took the next word equal to
it in op, address and data. A program that writes the same value twice can
send the equal word within one ring loop, before the retried one has come
back to the controller. The node then took the new word in place of the
retried one, and the core executed it ahead of every retried command.

The node now keeps no copy. The first retried command comes back with bit 46
(the first flag) set, the controller resends retried words as they came
back, and while a retry is pending the node takes only the word with the
retry and first flags set (*Interface*, section Retry).

The bench case ``retry_order``, chained onto the run ``ring``, sends W1
(write ``CONTROL`` 1), W2 (write 0), four reads of ``TIMING`` and W3 (equal to
W1), once into a 4 ns core reset that asserts 9.5 ns before W1 reaches the
node and once into a command FIFO filled by a stopped core clock, and reads
``CONTROL`` after each program. It requires W3 to come back retried in both.
On the RTL before the mend, with the bench's controller resending under the
old rule (retry flag cleared):

.. code-block:: text

   BENCH FAIL: ring command 104 taken while earlier command 98 waits for its retry (cycle 4043, ring cycle 360, 21375.000 ns)
   ring command 105 (1280000000000): expected response 1380000000001, seen 1380000000000
   BENCH FAIL: ring command 120 taken while earlier command 114 waits for its retry (cycle 4297, ring cycle 393, 21705.000 ns)

Commands 104 and 120 are W3, 98 and 114 are W1, and command 105 is the read
of ``CONTROL`` that gave 0. The committed bench, which resends under the new
rule, fails there at the first retry of every run, because the old node
passes resent words with the retry flag set. On the mended RTL every run
passes.

Mapper lag
----------

The count of released upstream symbols that the mapper has not started was 2
bits wide and wrapped at four. After the words 0x1000 and 0x0000 had released
symbols 0 to 3 before the mapper sent any, the count read 0, so the mapper's
symbol 0 was kept in place of symbol 4 and symbol 1 in place of 5. The count
is now 3 bits wide, and *Interface*, section Timing word, bounds the lag at
seven symbols.

The bench case ``mapper_lag``, chained onto the run ``bursts``, gives that
input (lag four) and then lags of five, six and seven. On the RTL before the
mend:

.. code-block:: text

   BENCH FAIL: eq beat 11: expected sos 1 index 0 i -22136 q -22745, seen sos 1 index 0 i -21842 q -22436 (cycle 5494, ring cycle 489, 31555.055 ns)

Run alone, lags five, six and seven each failed at their first named symbol,
and a lag of three passed. The model's own test (model/test_model.py) checks
lags one to seven.

Reset sampling
--------------

The core reset reached the ring node's decisions through the end reset of the
ring side, which rises with ``rst_n`` and without a ``ring_clk`` edge. One
reset edge that fell within the setup window could therefore set
``held_valid`` while the clock gate of the kept word missed its enable, and
every command for the node was then retried until a ring reset. The node, the
ring-side full and empty flags and the core side's FIFO flags now decide from
a copy of the end reset registered on their own clock, and the raw terms
reach only the flops that they clear and the port gating. A command taken in
the ring cycle in which a core reset asserts is now discarded with the FIFO
contents (*Interface*, section Resets).

The ring race simulation (tests/ring_race, ``make ring-race``) runs
``control_unit`` with a clock gate model whose enable reaches its latch 20 ps
after data reaches a flop, and drops ``rst_n`` 0 to 60 ps before a ring edge
against a command in the node, a response leaving through an empty slot and
a response leaving through a freed slot (79 trials). A copy of its bench that
resends under the old rule, run on the RTL before the mend:

.. code-block:: text

   ring_race: trial 1 command offset 2 ps: FAIL, command never taken, retried 40 times, 0 commands taken after the reset
   ring_race:   old node after the trial: held_valid 1, held_word 180011110001, race command 18007a000101
   ring_race: command trials: 38, passed 28, failed 10, at offsets (ps) 2 4 6 8 10 12 14 16 18 20

The same copy passed every trial with the enable delay set to 0, so the
failure needs the unequal delays. The committed test fails on the RTL before
the mend in all 79 trials, at its first refusal, because the old node sets no
first flag. On the mended RTL:

.. code-block:: text

   ring_race: command trials: 38, passed 38, failed 0
   ring_race: response trials: 33, passed 33, failed 0
   ring_race: freed trials: 8, passed 8, failed 0
   RING_RACE PASS

The simulation has no gate delays beyond the model's, so it shows the race
at the clock gate and not between two plain flops. With the registered copies
no decision flop sees the raw term, which the RTL shows by reading.

Every other use of an asynchronously asserted reset term in rtl/ was read
(``grep`` for ``core_reset``, ``ring_reset`` and ``end_reset`` outside the
reset control). Each now steers only what it clears, or what a clear makes
harmless:

* ``fft_ready``, ``map_ready``, ``tim_ready`` and ``ring_out_valid`` are
  gated by the raw reset at the port.
* The clock gates of ``TIMING``, ``DS_COUNT`` and ``US_COUNT`` take the core
  reset into their enable, and the registers behind them are cleared by it
  on the next edge, since a reset lasts at least two edges.
* The packer's clearing write (``fill_write``) takes the core reset into the
  transmit buffers' write enables. A word cut short at the assertion is
  cleared again, because every buffer is cleared before use after the reset.
* ``response_dropped`` is set by the raw core end reset, and the FIFO
  pointers are cleared by the raw end resets. The FIFO entries' clock gates
  follow the full flags, which now take the registered copies.
* ``core_end_running`` samples the core end reset in one register ahead of
  its synchronizer into the ring domain.
* The remaining uses only guard assertions, which synthesis leaves out.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Test
     - RTL before the mend
     - RTL of release 1.3
   * - ``ring,retry_order`` (old resend rule)
     - fail, W3 executed ahead of W1, ``CONTROL`` read 0
     - not applicable (new rule)
   * - ``ring,retry_order``
     - fail at the first retry
     - pass
   * - ``bursts,mapper_lag``
     - fail at eq beat 11
     - pass
   * - ``make ring-race`` (old resend rule copy)
     - fail at offsets 2 to 20 ps
     - not applicable (new rule)
   * - ``make ring-race``
     - fail, 79 of 79 trials
     - pass, 79 of 79 trials
   * - Bench, coverage, mutants
     - not run
     - 12 of 12 runs, 100% lines and branches, mutants 28 of 30 and 18 of 20
