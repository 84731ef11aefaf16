fft_ready port path
===================

The path from ``fft_index`` to ``fft_ready`` is timed port to port and has
889 - 356 - 356 - 27 = 150 ps at the slow corner. It was the only endpoint
that failed after placement and repair in runs 1 and 2.

Diagnosis
---------

In run 2 the placer put the qualification gates at about x = 83 um, y = 69 um,
in the channel between tx1 and tx2, because the same ``fft_index`` nets and
the group former registers also load logic further east. The FFT pins sit on
the west edge at y = 56 to 61 um, so both port nets crossed about 80 um of the
die (run 1 was alike, with the gates at x = 60 um):

.. code-block:: text

   356.00  356.00 ^ input external delay
    84.35  440.35 ^ fft_index[0] (in)                     18.60 fF
    29.08  469.44 ^ input78/Y (BUFx12f_ASAP7_75t_SL)
     6.76  476.20 v _42280_/Y (NAND2x1p5_ASAP7_75t_SL)
    35.44  511.64 v _42282_/Y (OA211x2_ASAP7_75t_SL)
    29.52  541.16 v _42286_/Y (OR3x1_ASAP7_75t_SL)
    28.37  569.53 v _42304_/Y (AND5x2_ASAP7_75t_SL)
    28.43  597.96 v _42308_/Y (OA21x2_ASAP7_75t_SL)
    25.50  623.46 v place1494/Y (BUFx6f_ASAP7_75t_SL)     16.65 fF
    21.20  644.67 v fft_ready (out)
                 -138.67   slack (VIOLATED)

Fix
---

``flow/floorplan.py`` now writes an inclusive region of 8.64 x 8.64 um at the
west edge, directly under the descriptor SRAM's halo, and puts the fan-in cone
of ``fft_ready`` into it: its gates and the group former registers that feed
it (59 cells). Registers of the frame control stay free, since their
outputs settle long before the port data arrives at 356 ps. The FFT pins
then land beside the region (y = 56.2 to 56.9 um).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - ``fft_ready`` slack (ps)
     - -138.7
     - -55.4
   * - Setup TNS (ps)
     - -139.6
     - -55.4
   * - Input port net (fF)
     - 18.6
     - 3.4
   * - Next worst endpoint (ps)
     - -0.95
     - +1.37

The remaining path is logic alone:

.. code-block:: text

   356.00  356.00 v input external delay
    11.81  367.81 v fft_index[9] (in)
    20.31  388.12 v input89/Y (BUFx6f_ASAP7_75t_SL)
    30.86  418.98 ^ _42296_/Y (XOR2x2_ASAP7_75t_SL)
    27.64  446.62 ^ _42298_/Y (AND4x1_ASAP7_75t_SL)
    37.49  484.10 ^ _42303_/Y (AND5x1_ASAP7_75t_SL)
    32.77  516.87 ^ _42304_/Y (AND5x2_ASAP7_75t_SL)
    24.74  541.61 ^ _42308_/Y (OA21x2_ASAP7_75t_SL)
    18.57  560.18 ^ output255/Y (BUFx6f_ASAP7_75t_SL)
                  -55.41   slack (VIOLATED)

The 9-bit comparison of ``fft_index[11:3]`` with ``open_group_q``, the slot
mask and the final OR take five gates and 153 ps, and the two port buffers,
which every switching port keeps, another 39 ps. With the ABC area script
(run 5) the same logic maps to eight faster gates and 150 ps, and the slack
is -59.1 ps. The port budget leaves room for about three gates, so the target
of -45 ps is not reached by placement alone. The RTL of ``group_former`` must
shorten the qualification, for example by comparing against a registered copy
that is decoded a cycle ahead, or the interface timing of ``fft_ready`` must
change.
