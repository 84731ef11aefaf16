Floorplan and constraint checks on bad input
============================================

``flow/check_floorplan.py`` and ``flow/check_constraints.tcl`` were run once on
inputs broken on purpose, to show that they fail and say why.

Floorplan check
---------------

The database of run 2 was copied, with kern_b turned to MX, tx1 turned to R0
(which is allowed, but faces its pins west into tx0) and ``eq_valid`` moved to
the north edge on M5. The turned macros keep their origins, so both also
overlap the logic beside them. The check exits nonzero:

.. code-block:: text

   check_floorplan: reading build/flow/results/asap7/alic/run2/3_6_bad_floorplan.odb
   check_floorplan: die 210.816 x 105.408 um, aspect 2.0000
   check_floorplan: starting utilization 0.5296 of the synthesized netlist
   check_floorplan: placed utilization 0.5561 with scan, taps and repair
   check_floorplan: cells are legalized
   check_floorplan: FAIL u_kernel.kern_b.ram is MX, not R0 or MY
   check_floorplan: FAIL u_kernel.kern_b.ram is outside the core
   check_floorplan: FAIL u_kernel.kern_b.ram has signal pins off its east edge
   check_floorplan: FAIL 68 rows inside the halo of u_kernel.kern_b.ram
   check_floorplan: FAIL 1178 cells inside the halo of u_kernel.kern_b.ram, e.g. ['_34745_', '_34747_', '_34748_']
   check_floorplan: FAIL u_transmit.tx1.ram has signal pins off its east edge
   check_floorplan: FAIL 316 rows inside the halo of u_transmit.tx1.ram
   check_floorplan: FAIL 2007 cells inside the halo of u_transmit.tx1.ram, e.g. ['_33044_', '_33045_', '_33053_']
   check_floorplan: 6 macros checked
   check_floorplan: FAIL port eq_valid is not on the east edge
   check_floorplan: ports checked by edge {'south': 128, 'east': 47, 'west': 47, 'north': 48}
   check_floorplan: 8 flops without scan
   check_floorplan: FAIL, 9 problems

The unmodified database of run 3 passes:

.. code-block:: text

   check_floorplan: reading build/flow/results/asap7/alic/base/3_6_place_repair_timing.odb
   check_floorplan: die 210.816 x 105.408 um, aspect 2.0000
   check_floorplan: starting utilization 0.5296 of the synthesized netlist
   check_floorplan: placed utilization 0.5565 with scan, taps and repair
   check_floorplan: cells are legalized
   check_floorplan: 6 macros checked
   check_floorplan: ports checked by edge {'south': 128, 'east': 47, 'west': 47, 'north': 48}
   check_floorplan: 8 flops without scan
   check_floorplan: PASS

Constraint check
----------------

A copy of ``constraints/alic_func.sdc`` with one extra exception on a
synchronizer that does not exist was read by the check. OpenSTA only warns and
drops the exception, and the check counts the warnings and exits nonzero:

.. code-block:: text

   check_constraints: reading build/flow/results/asap7/alic/run2/3_6_place_repair_timing.odb
   [WARNING STA-0363] pin 'u_control.u_command_fifo.u_write_sync.first_stage*/D' not found.
   [WARNING STA-0473] no valid objects specified for -to.
   check_constraints: func: FAIL, 2 warnings while reading /tmp/bad_constraints/alic_func.sdc
   check_constraints: func: check_setup clean
   check_constraints: shift: check_setup clean
   check_constraints: FAIL
