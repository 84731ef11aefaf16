Scan swap and timing exceptions
===============================

``flow/scan_swap.tcl`` replaces every DFFHQN flop by its SDFH twin after the
floorplan. The swap destroys each flop and creates the scan flop under the
same name, because odb swaps masters only between cells with the same pins.

Finding
-------

The crossing exceptions name flops that the swap replaces: the sync_2ff first
stages and the FIFO words. A session that read the constraints, swapped the
flops and wrote the constraints back gave, for the command FIFO words:

.. code-block:: text

   set_max_delay -ignore_clock_latency\
       -from \
       -to [get_clocks {core_clk}] 889.0000
   set_false_path -hold\
       -from [list [get_clocks {core_clk}]\
              [get_clocks {ring_clk}]]

OpenSTA drops a destroyed pin from an exception and keeps the rest, so the
bounded crossings widened to whole clocks, and the hold false path covered
every path of both clocks. The flow writes ``2_1_floorplan.sdc`` after the
swap, so every later stage would have timed with these. Timing of the
swapped design also showed the lost bound at once:

.. code-block:: text

   u_control.u_core_registers.command_address[0]$_DFF_P_/D  39959.16 40198.16 -239.00 (VIOLATED)

Fix
---

After the swap, the script clears the timing data (``sta::clear_sta``) and
reads ``1_synth.sdc`` again, which binds the exceptions to the scan flops of
the same names. The constraints written before and after the swap are then
identical apart from the cell names, and ``check_setup`` is clean.

Shift-mode check
----------------

The first run of ``flow/check_constraints.tcl`` failed in shift mode:

.. code-block:: text

   Warning: There are 3249 unconstrained endpoints.
   check_constraints: shift: FAIL, check_setup reports unconstrained or unclocked logic

With ``scan_en`` held at 1, OpenSTA passes no clock edge through the ICG cells,
so every register behind a clock gate is unclocked. Signoff times these
itself. The check now lifts the case analysis on ``scan_en`` in shift mode and
gives it an input delay, after which both modes are clean:

.. code-block:: text

   check_constraints: func: check_setup clean
   check_constraints: shift: check_setup clean
   check_constraints: PASS
