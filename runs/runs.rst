Flow runs
=========

.. image:: place.png
   :width: 600

Each run below was made with ``flow/run_stage.py`` on 7 threads, through
placement with timing repair (database ``3_6_place_repair_timing.odb``).
Clocks are ideal at this stage, so setup is read at the slow corner with
OCV, uncertainty, scan flops and clock gates in place, and hold is given for
reference only. Overflow and DRC counts belong to routing, which these runs
did not reach. Every figure that involves an SRAM path rests on the
typical-only SRAM views and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 6 26 10 10 10 8 9 12 9

   * - Run
     - RTL and change
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Placed utilization
     - Cells (logic / total)
     - Runtime (min)
   * - 1
     - First full-size RTL, ABC speed script
     - placement
     - -137.7
     - -164.7
     - +0.2
     - 56.8%
     - 43,976 / 48,168
     - 21.0
   * - 2
     - Commit d948f90 (registered frame setup, split lane product)
     - placement
     - -138.7
     - -139.6
     - +0.4
     - 55.6%
     - 35,953 / 40,115
     - 19.5
   * - 3
     - As run 2, with the fft_ready cone region
     - placement
     - -55.4
     - -55.4
     - +0.7
     - 55.6%
     - 36,089 / 40,251
     - 24.5
   * - 4
     - As run 3, with the ABC area script
     - placement
     - -64.1
     - -64.1
     - +0.6
     - 55.5%
     - 38,289 / 42,457
     - 19.0
   * - 5
     - As run 4, with the dont-use list in every repair
     - placement
     - -59.1
     - -59.1
     - +0.6
     - 55.5%
     - 38,408 / 42,582
     - 21.0
   * - 6
     - Run 5 with the group compare split in three 3-bit parts (variant ``ready``)
     - placement
     - -49.1
     - -49.1
     - +0.5
     - 55.6%
     - 38,440 / 42,608
     - 20.0
   * - 7
     - Run 6 with the slot check as registered product terms (variant ``ready2``)
     - placement
     - -52.6
     - -52.6
     - +0.5
     - 55.5%
     - 38,313 / 42,481
     - 17.8
   * - 8
     - Commit 1993243, the RTL of run 7
     - placement
     - -52.6
     - -52.6
     - +0.5
     - 55.5%
     - 38,313 / 42,481
     - 20
   * - 9
     - The RTL of run 6 again, with the settings of run 8 (variant ``ready_mux``)
     - placement
     - -49.1
     - -49.1
     - +0.5
     - 55.6%
     - 38,440 / 42,608
     - 20.4
   * - 10
     - Commit a22fd4c, the RTL of run 9
     - placement
     - -49.1
     - -49.1
     - +0.5
     - 55.6%
     - 38,440 / 42,608
     - 20
   * - 11
     - Run 10 with ``fft_ready`` driven by a gate of its own (variant ``ready3``)
     - placement
     - -43.7
     - -163.6
     - +0.4
     - 55.5%
     - 38,261 / 42,435
     - 19.3
   * - 12
     - Commit 8cf8540, the RTL of run 11
     - placement
     - -43.7
     - -163.6
     - +0.4
     - 55.5%
     - 38,261 / 42,435
     - 20
   * - 13
     - Run 12 with the qualification in two kept ``ready_qualifier`` instances (variant ``ready4``)
     - placement
     - -31.6
     - -31.6
     - +0.6
     - 55.5%
     - 38,347 / 42,515
     - 21
   * - 14
     - Commit f4ff27e, the RTL of run 13 with the kept modules in flow/config.mk
     - placement
     - -31.6
     - -31.6
     - +0.6
     - 55.5%
     - 38,347 / 42,515
     - 15.7

In runs 1 to 10 the only failing endpoint after repair was the ``fft_ready``
output, which is described in *fft_ready port path*. Run 10 repeated run 9
exactly, run 12 repeated run 11, and run 14 repeated run 13. In run 11 ``fft_ready`` is at
-43.7 ps, and 18 register endpoints fed from the FFT inputs through the
accept logic miss by up to 15.1 ps. In run 13 ``fft_ready`` is again the
only failing endpoint, at -31.6 ps, and the next worst has +21.0 ps. The next worst endpoint
had +1.4 ps in run 3 and +50.6 ps in run 5, so the area script, which also
maps for delay, was kept from run 4 on for the margin it leaves to the clock
tree. The SLVT share of logic cells was 13.5%, 5.7%, 5.6%, 19.8% and 22.5%,
against the limit of 35%. The die of run 5 is 212.112 x 106.056 um
(22,496 um2) with a starting utilization of 53.0%. After the last edits to
comments, a rebuild of every stage repeated run 5 exactly, in 18.0 minutes.

Worst path of each group in run 5, slow corner:

.. list-table::
   :header-rows: 1
   :widths: 16 46 16 12

   * - Group
     - Path
     - Cells after the launch
     - Slack (ps)
   * - Ports
     - ``fft_index[1]`` to ``fft_ready``
     - 8 gates, 2 port buffers
     - -59.1
   * - SRAM input
     - ``u_frame.pass[3]`` to ``u_kernel.kern_a.ram/ce_in``
     - 11, 3 of them buffers
     - +51.6
   * - Stall
     - ``u_stall.stall_q`` to ``u_kernel.kern_a.ram``
     - 7, 3 of them buffers
     - +199.6
   * - Tap broadcast
     - ``u_kernel.broadcast.q[2]`` to ``g_lane[4].u_lane.products`` bit 27
     - 12, 2 of them buffers
     - +179.4
   * - SRAM read
     - ``u_group.desc.ram/rd_out`` to ``u_frame.next_base_q[7]``
     - 12
     - +220.5

Worst path of each group in run 11, slow corner:

.. list-table::
   :header-rows: 1
   :widths: 16 46 12

   * - Group
     - Path
     - Slack (ps)
   * - Ports
     - ``fft_index[0]`` to ``fft_ready``
     - -43.7
   * - FFT input to registers
     - ``fft_index[1]`` to ``u_group.open_group_q[0]``
     - -15.1
   * - SRAM input
     - ``u_control.u_core_registers.command_address[9]`` to ``u_kernel.kern_a.ram``
     - +78.4
   * - Stall
     - ``u_stall.stall_q`` through its buffer tree
     - +154.0
   * - Tap broadcast
     - ``u_kernel.broadcast.q[17]`` to the lane products
     - +176.4
   * - SRAM read
     - ``u_group.desc.ram/rd_out`` to ``u_frame.next_base_q[8]``
     - +213.4

Worst path of each group in run 13, slow corner:

.. list-table::
   :header-rows: 1
   :widths: 16 46 12

   * - Group
     - Path
     - Slack (ps)
   * - Ports
     - ``fft_index[7]`` to ``fft_ready``
     - -31.6
   * - FFT input to registers
     - FFT input to ``u_group.setup_tag[1]``
     - +21.0
   * - SRAM input
     - ``u_frame.step[0]`` to ``u_transmit.tx0.ram``
     - +95.4
   * - Tap broadcast
     - ``u_kernel.broadcast.q[15]`` to the lane products
     - +173.8
   * - Stall
     - ``u_stall.stall_q`` through its buffer tree
     - +176.7
   * - SRAM read
     - ``u_group.desc.ram/rd_out`` to ``u_frame.next_base_q[6]``
     - +212.7

Back end
--------

.. image:: final.png
   :width: 600

Runs 15 to 17 continue run 14's placed database through scan stitching, the
clock tree, routing and the GDS, with ``flow/run_stage.py`` on 7 threads.
Run 15's figures are the flow's own (its constraints with ``scan_en`` free,
global-route parasitics, slow corner). Run 16's come from the whole sign-off
run on its routed database (extracted parasitics, every corner). The picture
shows run 16's routed block: cell rows with fill, the six SRAMs and the M9
supply straps.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 9 9 9 8 9 10 9

   * - Run
     - Change
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC markers
     - Cell area (um2)
     - Runtime (min)
   * - 15
     - Commit f6464c7: chains stitched by location, tree in BUFx12 LVT with
       the SRAM clock pins on the register tree, constraints read again after
       the tree
     - global route
     - -36.5
     - -36.5
     - +5.0 after repair
     - 0
     - not routed
     - 
     - 16.5
   * - 16
     - Run 15 routed, filled and streamed
     - GDS
     - -24.5
     - -24.5
     - -11.8
     - 0
     - 1 (router), 0 judged (KLayout)
     - 6,332
     - 132.4
   * - 17
     - ECO stage on run 16 (commit 5eafee8), twice, the second time with the
       guides of untouched nets cleared
     - stopped in detailed routing
     - -24.5 before the edits
     - 
     - -9.3 before the edits
     - 
     - 411,013 and 411,025 in the first iteration
     - 
     - 30 and 20
   * - 18
     - ECO stage of commit 0ae7a40 on run 16, with every untouched net held
       as fixed wiring
     - ECO database
     - -23.8
     - 
     - +3.9 (OpenROAD, extracted)
     - 
     - 0
     - 
     - 12
   * - 19
     - Rebuild at commits 5694434 and 54a3f6b: registered ``fft_ready``, 16 flops per
       clock gate, scan port buffers, frozen outline, trunk and gate-level
       clock tree, hold margin 15 ps, slew margin 10%
     - stopped in detailed routing
     - +0.1 after global-route repair
     - 0
     - +15.0 after repair
     - 0
     - 9 to 18 Rect Only on the trunk, iterations 4 to 17
     - 
     - 99 to the stop
   * - 20
     - Run 19's placed database with the flow of commit b068c74 (trunk
       rule at the default width with double spacing)
     - GDS, sign-off
     - +16.7
     - 0
     - +8.0
     - 0
     - 0 (router), 0 judged (KLayout)
     - 6,210
     - 60 from the clock tree to the GDS
   * - 21
     - Release run: clean checkout of commit 32fc131 (drivers named apart
       from their nets), final stage and sign-off at commit 0534f45 without
       the ECO's edits
     - GDS, sign-off, views
     - +21.6
     - 0
     - +3.1
     - 0
     - 0 (router), 0 judged (KLayout)
     - 6,210
     - 101 to routing, 30 for the final stage and sign-off
   * - 22
     - ECO stage of commit 2a3cb01 on run 21's routed database, forced to
       repair hold to 5 and to 10 ps
     - ECO database
     - +20.6 and +18.2 (OpenROAD, extracted)
     - 
     - +5.97 and +2.08 (OpenROAD, extracted)
     - 
     - 0 and 0
     - 
     - 15 and 17
   * - 23
     - Release run: clean checkout of commit 2a3cb01 (FFT port registers in
       a region at the west edge, ECO route step), one ``make signoff``
     - GDS, ECO, sign-off, views
     - +14.7
     - 0
     - +9.2
     - 0
     - 0 (router), 0 judged (KLayout)
     - 6,211
     - 108 from the clean checkout to the views
   * - 24
     - Commit ff68c40 (spares stage) from run 23's global placement
     - GDS, sign-off stopped
     - +9.8 (OpenROAD, extracted)
     - 0
     - +10.7 (OpenROAD, extracted)
     - 0
     - 0 (router)
     - 
     - 85 to the stop
   * - 25
     - Commit bb480f4 (spare tie nets named apart, supplies connected before
       dont_touch) from run 23's global placement
     - GDS, sign-off, views
     - +8.5
     - 0
     - +10.7
     - 0
     - 0 (router), 0 judged (KLayout)
     - 6,304
     - 113 from the spares stage to the views
   * - 26
     - Release run: clean checkout of commit b510c04 (views of run 25
       committed), one ``make signoff``
     - GDS, ECO, sign-off, views
     - +8.5
     - 0
     - +10.7
     - 0
     - 0 (router), 0 judged (KLayout)
     - 6,304
     - 120 from the clean checkout to the views
   * - 27
     - Release 1.2 change on run 26's routed database (commit 84d8625 with
       the patch of 110fdca): twelve spares connected, the route step's own
       result after its extraction
     - change GDS, sign-off FAIL (routing, drc, lvs)
     - +8.4
     - 0
     - +10.1
     - 0
     - 0 (router), 15,613 Min_Area on M2 and more (sign-off)
     - 6,304
     - 16 to route, 17 for the change's sign-off
   * - 28
     - Commit 94c0187: the route step's database from before its extraction
     - change GDS, sign-off FAIL (routing, drc)
     - +8.4
     - 0
     - +10.1
     - 0
     - 0 (router), 23 end-of-line and corner spacing (sign-off)
     - 6,304
     - 19 to the GDS, 17 for the change's sign-off
   * - 29
     - Commit 2641a02: routing rounds on the marked nets alone, on run 28's
       routed change
     - change routing stopped
     - 
     - 
     - 
     - 
     - new router markers 27, 9, 4, 3 after four checks
     - 
     - 45
   * - 30
     - Commit 24e4b96: routing rounds on the marked nets and every held net
       within 1 um of a marker, from the edit
     - change routing stopped
     - 
     - 
     - 
     - 
     - new router markers 27, then 29 on 50 nets
     - 
     - 50
   * - 31
     - Guides on the 27 changed nets alone, every other wire regular, from
       the edit (script in the run record)
     - change routing
     - 
     - 
     - 
     - 
     - 8 router markers, 5 not on the base (a short among them)
     - 
     - 43 to route
   * - 32
     - Commit 04d7475 (the change built as in run 28) on run 26's base, with
       the change's sign-off and checks (``make eco-signoff``)
     - change GDS, sign-off FAIL (rebuilt, routing, drc, record)
     - +8.4
     - 0
     - +10.1
     - 0
     - 0 (router), 23 (sign-off)
     - 6,304
     - 22 to the GDS, 17 for the change's sign-off
   * - 33
     - Run 32's routed change, guides on the 22 nets of its new markers
       alone, every other wire regular
     - change routing stopped
     - 
     - 
     - 
     - 
     - router 242, then 21 when stopped
     - 
     - 50 when stopped
   * - 34
     - Commit 0d99444: held nets within 1 um of a guide of the nets to route
       kept as regular wiring without guides, from run 32's edit
     - change routing
     - 
     - 
     - 
     - 
     - router 1,324, 59, 36, 11, then 11 to 14; 14 at the end
     - 
     - 44 to route
   * - 35
     - Run 34 with up to 64 iterations
     - change routing stopped
     - 
     - 
     - 
     - 
     - as run 34, then 34 at iteration 22
     - 
     - 
   * - 36
     - Commit 0d99444 on run 32's routed change, its 22 marked nets and the
       634 within 1 um of them freed
     - change routing, lost with the machine
     - 
     - 
     - 
     - 
     - router 2,174, then 95
     - 
     - 
   * - 37
     - Commit of this record: the held nets' patch rectangles added to their
       special wiring, then two clean-up rounds (4 nets, 1 net), on a new
       build of run 26's base (equal base-layer hash)
     - change GDS, sign-off (routing, drc pass; record open), views
     - +8.5
     - 0
     - +10.1
     - 0
     - 0 (router), 2, then 1, then 0 (sign-off)
     - 6,304
     - 28 to the first GDS, about 7 for each round
   * - 38
     - Commit 287b846: ``eco/run_eco.py`` end to end in a test build, to
       repeat run 37 with the final list of clean-up rounds
     - lost with the machine, no result read
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 39
     - First release run of release 1.2: clean checkout of commit 287b846,
       one ``make signoff`` with ``--record``; router counts of every round
       equal to run 37's
     - GDS, ECO, sign-off, views; SIGNOFF PASS for release 1.1, the change
       failed only record (its stale pending row)
     - +8.5
     - 0
     - +10.1
     - 0
     - 0 (router), 0 (sign-off)
     - 6,304
     - 90 from the clean checkout to the last check (base 42 to its GDS,
       change 17)
   * - 40
     - Clean checkout of commit fe96dd3 (pending list empty), one ``make
       signoff`` with ``--record``, checkout where the locked limits'
       source was not found
     - GDS, ECO, sign-off, views; SIGNOFF PASS for both configurations,
       lock not applicable
     - +8.5
     - 0
     - +10.1
     - 0
     - 0 (router), 0 (sign-off)
     - 6,304
     - 90 (base 40 to its GDS, change 16)
   * - 41
     - Release run of release 1.2: clean checkout of commit fe96dd3, one
       ``make signoff`` with ``--record``; router counts of every round and
       every sign-off figure equal to run 40's (only the bench's simulation
       time differs)
     - GDS, ECO, sign-off, views; SIGNOFF PASS for release 1.1 (29 checks)
       and the change (30 checks, lock and frozen among them)
     - +8.5
     - 0
     - +10.1
     - 0
     - 0 (router), 0 (sign-off)
     - 6,304
     - 79 from the clean checkout to the last check (base 43 to its GDS,
       change 17)
   * - 42
     - Release 1.3's RTL (commit 012ec83 with the ECO comment of commit
       d02a57f): ``STATUS.SATURATED`` in the RTL and the three mends of the
       run record *Retry order, mapper lag and reset sampling*
     - GDS; stopped before sign-off, because its ECO stage wrote the routed
       block after its own extraction
     - +23.8 (OpenROAD, extracted)
     - 0
     - +5.9 (OpenROAD, extracted, FF)
     - 0
     - 0 (router)
     - 
     - about 40 to the GDS
   * - 43
     - Run 42's routed database with the ECO stage of commit 94d337b
       (parasitics extracted in a session of their own, held wiring with its
       patches, result written before the extraction), then ``make
       signoff``
     - GDS, ECO, sign-off, views; every check passed but rebuilt (views of
       release 1.1 committed) and record (wire length 2.6% under release
       1.1's)
     - +16.9
     - 0
     - +10.2
     - 0
     - 0 (router), 0 (sign-off)
     - 6,191
     - 10 for the ECO and final stages, 19 for the views, sign-off and checks
   * - 44
     - Release run of release 1.3: clean checkout of commit 1286231 with an
       empty build/, one ``make signoff`` with ``--record``; router counts of
       every round and every sign-off figure equal to run 43's
     - GDS, ECO, sign-off, views; SIGNOFF PASS (29 checks, lock and rebuilt
       among them), every project check passed
     - +16.9
     - 0
     - +10.2
     - 0
     - 0 (router), 0 (sign-off)
     - 6,191
     - 68 from the clean checkout to the last check

Runs 42 and 43 built release 1.3 (run record *Retry order, mapper lag and
reset sampling*). Synthesis gave 38,146 cells against 38,847, the node's
kept word (46 flops) having gone. Detailed routing took 17 minutes to 0
markers. The ECO stage found one slew miss under its 5% margin on each run
and added one buffer (``wire7824``), and its route step routed 96 nets (the
two edited nets and 94 neighbours within 1 um) with 43,748 held, in one
attempt to 0 markers (377, 64, 47, 4, 4, 0). In run 42 the step wrote its
result after its own extraction, which drops the router's patch rectangles
(release 1.2's run 27 lost them in the same way and failed drc with 15,613
Min_Area faults), so run 42 was not signed off. Run 43 held 66,933 patch
rectangles with the held wiring, wrote the result before the extraction and
gave the same router counts. Its sign-off passed drc, lvs and routing, and
every timing, clock and electrical item (runs/run43_signoff.txt).
Run 44, the release run, rebuilt run 43 from a clean checkout: detailed
routing went 7,830, 895, 436, 6, 0 in both, and the ECO stage held the same
66,933 patch rectangles and routed to 0 markers in the same rounds. Its
sign-off gave SIGNOFF PASS with the committed views of run 43 equal to the
rebuilt ones (runs/run44_signoff.txt, runs/run44_paths.txt).

Run 15 stitched 6,143 flops into chains of 799 or 800 flops on ``clk`` and
549 on ``ring_clk``, with 616 buffers on the scan enable. The tree and its
repair added 545 hold buffers, and global routing 249 more with no overflow
(15.4% of the routing resources used). Run 16's detailed routing ended after
64 iterations with one M4 spacing marker beside ``u_kernel.kern_b.ram``. The
clock tree is described in *Clock tree insertion delay* and the ECO in *ECO on
the routed database*. The sign-off figures of run 16 are in runs/signoff.csv.

Run 18 proved the ECO stage on run 16's routed database: 34 hold and two
slew buffers, 70 nets routed again and no marker left (*ECO on the routed
database*). Run 19 started from a clean checkout of commit 5694434 and took
the clock-tree scripts of commit 54a3f6b before its clock-tree stage (the
earlier stages' inputs are the same at both commits). Its clock tree stage
gave 339.7 ps of insertion delay and 62.5 ps of skew at SS
(228.9 and 49.1 ps at FF) on estimated parasitics, with 3,860 hold buffers.
Global routing met setup and hold with no overflow (17.3% of the resources
used). Detailed routing was stopped at iteration 17 on markers of the
trunk's double-width rule, which the record *Clock tree insertion delay*
explains.

Run 20 continued run 19's placed database with the trunk at the default
width. Detailed routing reached 0 markers in 46 minutes (7,610, 743, 311, 6,
5, 1, 0), and the ECO stage found nothing to repair (OpenROAD read +14.6 ps
of setup at SS and +1.4 ps of hold at FF on its own extraction). The sign-off
met every timing, clock, electrical and routing item, with the figures of
the README. Its netlist could not be read by the checks that parse it:

.. code-block:: text

   ERROR: Cannot add cell `\clk_leaf_1' because a signal with the same name was
   already created at .../final.v:16562.7-16562.17!

The clock trunk script had named each driver after its net, which one
Verilog module cannot hold, and the parasitics check missed exactly those 92
nets. Commit 32fc131 names the drivers NET_driver.

Run 21 is the release run. It started with ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of commit 32fc131 with an
empty build/, and reproduced run 20 through routing (the same 3,860 hold
buffers, and the same marker counts in detailed routing down to 0). Its ECO
stage read -0.02 ps of hold at FF on OpenROAD's extraction, added 22 hold
buffers and failed in its second routing round, four times with four fixes
(run record *ECO on the routed database*). The final stage, the sign-off,
the project's checks and the views were then run on the routed database
without the ECO's edits, at commit 0534f45, by the commands that ``make
signoff`` runs. Sign-off gave SIGNOFF PASS with 27 checks passed. With the
drivers named apart, the clock nets have their parasitics, and the
insertion delay reads 320.2 ps at SS against run 20's 263.7 ps, which lacked
the 92 nets of the trunk script. The integration check fails at SS on
``fft_i[3]`` and ``fft_q[9]`` (72.2 and 62.4 ps against 45 ps).

Run 22 proved the ECO stage's route step of commit 2a3cb01 on run 21's
routed database. Unforced, the stage found nothing to repair there. Forced,
it added 2 and 24 hold buffers, routed them together with 151 and 732
neighbouring nets at a radius of 1 um, and left no marker in either case
(*ECO on the routed database*, section The route step).

Run 23 is the release run. ``make signoff SIGNOFF_FLAGS="--record -j 7"``
ran once, from a clean checkout of commit 2a3cb01 with an empty build/, from
synthesis to the views, and ended with exit status 0. The FFT port region held
202 cells (39.7 um2 of 140 um2), and the input register lay 3.3 to 13.8 um
from the west edge. Setup after placement repair read +46.7 ps (run 21:
+43.0 ps). The tree's repair inserted 4,735 hold buffers (run 21: 3,860), and
global routing ended at +1.1 ps of setup with no overflow. Detailed routing
reached 0 markers in 38 minutes (8,050, 776, 428, 4, 0). The ECO stage read
+33.2 ps of setup at SS and +9.17 ps of hold at FF and had nothing to repair,
so its route step did not run here (run 22 proved it). Sign-off gave SIGNOFF
PASS with 28 checks passed, the lock check among them, and the project's
clock tree, scan flush, layout, four-state, stall and broadcast, and
integration checks all passed. Stage times in minutes: synthesis 1.3,
floorplan 2.0, global placement 6.4, placement 5.0, scan 1.1, clock tree 5.7,
global route 11.8, route 38.0, ECO 1.6, final 5.3, sign-off 17.


Run 24 was the first run with spare cells, from commit ff68c40 with run 23's
globally placed database (the stages up to global placement were unchanged).
The spares stage placed 376 spare cells in 34 clusters. The stitching put
the 36 spare flops into the chains (804 or 805 flops on ``clk``, 551 on
``ring_clk``), and the tree's repair inserted 3,660 hold buffers. Global
routing ended at +0.05 ps of setup on estimated parasitics with no
overflow, and detailed routing reached 0 markers in 49 minutes (8,475, 875,
415, 17, 4, 0). The ECO stage read +9.8 ps of setup at SS and +10.7 ps of
hold at FF and had nothing to repair. Sign-off was stopped after its timing
checks had passed, because every check that reads the netlist failed on a
name:

.. code-block:: text

   ERROR: Cannot add cell `\spare_00_tie_flop' because a signal with the same
   name was already created at .../final.v:26189.7-26189.24!
   FAIL  grid  fail pins: 748 supply pins are on no net of their kind

Each cluster's tie nets had taken the names of their tie cells, which one
Verilog module can't hold, and ``global_connect`` skips dont_touch cells, so
the 374 dont_touch spares had no supply. Commit bb480f4 names the tie nets
``spare_NN_logic_low`` and ``spare_NN_flop_low``, connects the supplies before
it sets dont_touch, and stops the stage if a spare's supply pin is open. The
netlist checks were then run on run 24's routed database with the nets
renamed and the supplies connected in a scratch copy. Structure, equivalence
(with the spare flops in the chains), crossings and grid all passed.

Run 25 repeated run 24 with commit bb480f4 and went on to the views, from
the spares stage with the same inputs up to global placement. Placement, the
stitching (6,180 scan flops, 36 of them spares), the tree's 3,660 hold
buffers, global routing (+0.05 ps, no overflow) and detailed routing (8,480,
875, 415, 17, 4, 0 in 47 minutes) came out as in run 24, and the ECO stage
read the same +9.8 and +10.7 ps and had nothing to repair. Sign-off passed
every check but the record, whose wire length (223,240 um) lay 2.9% above
run 23's, over the 2% that the record allows. The release run records the
new figures. The project's checks all passed, the spare check among
them (376 of 376 spare cells at their planned places), and the integration
check compared hold at all 110 outputs with the new early views (largest
difference 22.4 ps at SS, 7.4 ps at FF). The views of run 25 were committed
under views/ in commit b510c04.

Against run 23, setup at SS fell from +14.7 to +8.5 ps, now on the port path
from ``fft_index[0]`` to ``u_group.setup_group[2]``, and the tree grew from
304.8 to 327.2 ps of insertion and from 53.4 to 69.2 ps of skew at SS, both
within their limits. The 34 spare flops on ``clk`` joined the free-running
registers (577 against 543), which hang on 82 leaf drivers against 75.

The spare check was seen to fail on run 25's routed database with
``spare_17_nand2`` removed (``check_spares: FAIL spare_17_nand2 is not in the
database``) and on a hand-off netlist without it (``FAIL spare_17_nand2 is
missing in the netlist``).

Run 26 is the release run of release 1.1. ``make signoff
SIGNOFF_FLAGS="--record -j 7"`` ran once, from a clean checkout of commit
b510c04 with an empty build/, from synthesis to the views, and ended with
exit status 0 after 120 minutes. Every stage key and every figure came out as
in run 25, and detailed routing took the same iterations (8,480, 875, 415,
17, 4, 0 in 45 minutes). The views were written first, and the sign-off's
rebuilt check found all seven committed views equal to them byte for byte.
Sign-off gave SIGNOFF PASS with 29 checks passed, the lock and rebuilt checks
among them, and wrote runs/signoff.csv. The project's clock tree, scan flush,
layout, constraint, four-state, stall and broadcast, integration and spare
checks all passed. Stage times in minutes: synthesis 1.6, floorplan 3.2,
global placement 6.0, spares 0.5, placement 6.6, scan 1.0, clock tree 5.3,
global route 10.2, route 45.0, ECO 1.9, final 5.1. The console excerpt is in
runs/run26_signoff.txt, and the worst setup and hold paths at SS and FF in
runs/run26_paths.txt. The worst setup path at SS runs from ``fft_index[0]``
through five hold buffers and the group former's logic to
``u_group.setup_group[2]`` (+8.5 ps), the worst hold paths at both corners lie
between entries of the response FIFO (+28.1 ps at SS, +10.7 ps at FF), and
the worst setup path at FF ends at ``tim_ready`` (+187.6 ps).

The clock tree check names the sinks that set the core_clk figures at SS in
its reports (build/flow/reports/asap7/alic/base/6_clock_tree.rpt of runs 23
and 26). The clock path of each named sink was then traced stage by stage
with OpenROAD on both routed databases, with ``6_final.spef``, the flow's
slow libraries and ``constraints/alic_func.sdc`` as
``flow/check_clock_tree.tcl`` loads them, without derates.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure at SS
     - Run 23
     - Run 26
   * - Latest (insertion)
     - 304.8 ps, ``u_kernel.kern_b.ram/clk``
     - 327.2 ps, ``u_kernel.kern_b.ram/clk``
   * - Earliest
     - 251.3 ps, ``u_output.bank_tag[0]``
     - 258.0 ps, ``spare_23_flop/CLK``
   * - Skew
     - 53.4 ps
     - 69.2 ps
   * - ``clkbuf_2_1__f_clk_tap`` output to ``clkbuf_leaf_3_clk_tap`` input
     - 16.9 ps, 7 loads
     - 28.5 ps, 8 loads
   * - ``clkbuf_leaf_3_clk_tap``, input to output
     - 49.5 ps
     - 56.1 ps

The latest sink is the same in both runs, and 20.0 of its 22.4 ps arise
between the output of the tree builder's level-2 buffer and the input of
the SRAM clock driver. The level-2 buffer
``clkbuf_2_1__f_clk_tap`` drives eight leaf buffers in run 26 against seven,
and the wire from it to ``clkbuf_leaf_3_clk_tap`` in the west half, which
feeds the driver of the ``kern_b`` clock pin, went from 16.9 to 28.5 ps.
The clock tree stage saw 496 sinks on ``clk_tap`` against 488, with 82 leaf
drivers of free-running registers against 75 once the 34 spare flops on
``clk`` had joined them. The trunk is not
the cause. ``clk_tap_driver`` stands at (2.38, 5.13) um in both runs, the
trunk log reads one buffer over 147.6 um to the root at (102.4, 53.6) in
both, and the arrival at the trunk's end moved by 0.2 ps (39.6 and
39.8 ps).

The new earliest sink is a spare flop alone behind its own leaf driver
(``clk_leaf_81``, one load) in the north-east. The earliest figure itself rose by 6.7 ps, so the
skew grew with the latest sink, not with the spare flop's leaf. Which of the
eight leaves under ``clkbuf_2_1__f_clk_tap`` is new, and how much of the
28.5 ps is detour and how much is load, was not traced.
