Four-state reset check
======================

The four-state check simulates the whole ``alic`` in Icarus Verilog 13 with
the kit models of the SRAM macros and of the clock gates. Every input starts
at a known value and every register starts unknown. The testbench holds
``rst_n`` and ``ring_rst_n`` low for four ``ring_clk`` cycles (45 core
cycles), releases both together and then idles for 200 core cycles with
``eq_ready`` high and every other valid low. It then writes the descriptor of
group 0 through the ring and presents one timing word, two mapper points and
the eight beats of lane group 0.

Checking starts on the second edge of each clock after the release, when the
reset synchronizers have let go (see *Resets* in *Interface*). The outputs
are sampled in the middle of every cycle and must be neither X nor Z.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Output
     - Clock
     - Checked
   * - ``fft_ready``, ``eq_valid``, ``map_ready``, ``tim_ready``,
       ``scan_out``
     - ``clk``
     - Every cycle
   * - ``eq_i``, ``eq_q``, ``eq_index``, ``eq_sos``
     - ``clk``
     - While ``eq_valid`` is high
   * - ``ring_out_valid``
     - ``ring_clk``
     - Every cycle

The testbench also fails when the descriptor write gets no response or when
fewer than eight results leave, so that the data check cannot pass without
having run.

Running the check
-----------------

You run the check from the repository with::

   tests/four_state/run.sh [RTL folder] [plusargs]

The RTL folder is ``rtl`` by default, and the plusargs are handed to
``vvp``. The compile and simulation logs go to
``build/four_state/runs/<folder>/``. The script exits nonzero on a missing
tool or kit model, a compile error, an RTL assertion, a failing or timed-out
simulation, or a log without the line ``FOUR_STATE PASS``. A run takes less
than a second.

The kit models are read from ``$FLOW_HOME/platforms/asap7/verilog`` at run
time. Icarus 13 cannot parse two forms of path delay in them, an edge with
``*>`` (``(posedge clk *> rd_out)`` in the three SRAM models) and ``ifnone``
on an edge path (three lines of ``DFFASRHQNx1_ASAP7_75t_R``). The script
therefore writes copies without these six lines into the log folder. They
all carry zero delay, and the timing checks are kept because they drive the
delayed nets of the clock gates.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 38 14 48

   * - RTL
     - Verdict
     - First failure
   * - ``rtl`` at commit 1993243
     - Not run
     - Compile error in ``kernel_unit.sv``
   * - Copy with two casts
     - Pass
     -
   * - ``rtl`` with the two casts committed
     - Pass
     -
   * - Copy with two casts and no reset of ``ready_q`` in
       ``timing_fifo.sv``
     - Fail
     - ``tim_ready`` at 41,783 ps, the first checked cycle
   * - Copy with two casts, ``+skip_descriptor``
     - Fail
     - ``eq_i`` at 271,145 ps, the first result

RTL as committed
~~~~~~~~~~~~~~~~

Icarus 13 refuses to assign a conditional between two enum constants to an
enum variable, because an unknown condition would merge the two values bit
by bit into a value outside the type. The check therefore cannot run on
``rtl`` as it stands, and the script fails:

.. code-block:: text

   four_state: compiling
   /work/main/rtl/kernel_unit.sv:159: error: This assignment requires an explicit cast.
       state_q <= (table_write && target_desc) ? WRITE : READ;
   /work/main/rtl/kernel_unit.sv:168: error: This assignment requires an explicit cast.
       state_q <= table_write ? WRITE : DONE;
   four_state: iverilog exited with 2, see build/four_state/runs/rtl/compile.log
   FOUR_STATE FAIL: iverilog exited with 2, see build/four_state/runs/rtl/compile.log

The two casts were then made in ``rtl/kernel_unit.sv`` itself, and the check
passes on ``rtl`` with the same output as on the copy below.

Copy with two casts
~~~~~~~~~~~~~~~~~~~

The copy in ``build/four_state/icarus`` differs from ``rtl`` only in these
two lines of ``kernel_unit.sv``:

.. code-block:: systemverilog

   state_q <= table_state_t'((table_write && target_desc) ? WRITE : READ);
   state_q <= table_state_t'(table_write ? WRITE : DONE);

No control output is unknown after the reset, and every result leaves with
the input values unchanged, as expected with cancellation off:

.. code-block:: text

   four_state: resets released at 40000.0 ps
   four_state: core checks armed at 41338.5 ps
   four_state: ring checks armed at 55000.0 ps
   four_state: idle done, 215 core and 18 ring cycles checked
   four_state: descriptor write sent at 245000.0 ps
   four_state: ring response address 400 data 001f1fff error 0 at 295000.0 ps
   four_state: timing word sent at 305371.5 ps
   four_state: map points sent at 306260.5 ps
   four_state: fft beats sent at 311594.5 ps
   four_state: eq beat index 0 sos 1 i 0 q 0 at 343598.5 ps
   ...
   four_state: eq beat index 7 sos 0 i 700 q -350 at 349821.5 ps
   four_state: 8 eq beats, 1 ring responses, 454 core and 39 ring cycles checked
   FOUR_STATE PASS
   four_state: passed

Copy with a reset removed
~~~~~~~~~~~~~~~~~~~~~~~~~

The copy in ``build/four_state/bad`` is the copy with two casts, with one
more line removed in ``timing_fifo.sv``:

.. code-block:: diff

      always_ff @(posedge clk) begin
        if (core_reset) begin
   -      ready_q <= 1'b0;
          input_valid_q <= 1'b0;

The register ``ready_q`` feeds its own next value through ``count_bound``,
so it stays unknown through the reset, and ``tim_ready`` is unknown on the
first checked cycle:

.. code-block:: text

   four_state: resets released at 40000.0 ps
   four_state: core checks armed at 41338.5 ps
   FOUR_STATE FAIL: tim_ready at 41783.0 ps
   FATAL: tests/four_state/four_state_tb.sv:119:
          Time: 417830  Scope: four_state_tb.fail
   four_state: failed, vvp exited with 1

Unknown results before a descriptor is written
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``+skip_descriptor`` the testbench sends the same beats without
writing a descriptor, which is legal while cancellation is off. ``eq_i`` is
then unknown on the first result (``FOUR_STATE FAIL: eq_i at 271145.0 ps``),
although the control outputs stay known. The descriptor word comes from an
unwritten SRAM word, so the shift ``offset[2:0]`` is unknown and the window
selects its points with an unknown index. The tap is zero because
cancellation is not applied, but the Booth recoding in ``lane`` inverts each
row by the sign of the unknown multiplier, so the product is unknown in
simulation although it is zero in silicon. Any four-state simulation that
passes downstream beats before the descriptors are loaded will see unknown
``eq_i`` and ``eq_q`` for this reason.

Note that the kit SRAM models OR a written word into the old one, so a bit
written as 0 keeps an unknown value. The testbench therefore writes the
descriptor as ``0x001F1FFF`` (offset -1, enable set, zone 31), which is all
ones in the fields that the frame control reads. A descriptor written as 0
leaves the results unknown in the same way.

Limits of the check
-------------------

A register whose next value depends only on known signals becomes known
during the four reset cycles even without its reset, and is not caught. The
output valid register of the ring node is such a case. A missing reset of
its retry flag ``held_valid`` is caught, on the first command that the node
receives.
