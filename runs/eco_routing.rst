ECO on the routed database
==========================

The ``eco`` stage repairs what the route stage leaves behind, without routing
the block again. Its edit step (``flow/eco.tcl``) reads the routed database
(``5_route.odb`` with ``5_route.sdc``), extracts it with the RCX rules, reads
the SPEF into each corner by name and reports both corners. It then runs
``repair_design`` and, only where a corner's slack is below the trigger,
``repair_timing -setup`` and ``repair_timing -hold``. New and resized cells
are legalized with every other cell locked. The step writes the edited,
partly unrouted database ``5_4_eco_edit.odb`` with a list of the nets to
route and the cells that changed. Its route step (``flow/eco_route.tcl``)
routes those nets, together with every net that has a wire within a radius
of a changed cell, and holds all other nets in place. Each attempt of the
route step starts from ``5_4_eco_edit.odb``, with the next radius of
``ALIC_ECO_RIP_RADII`` after a failed one. The stage writes ``5_4_eco.odb``
and ``5_4_eco.sdc``, which the final stage takes in place of
``5_route.odb``. When nothing needs repair the output is a copy of the input,
and the log says so.

Stage settings
--------------

=============================  ================================  ==============================================
Variable                       Default                           Use
=============================  ================================  ==============================================
``ALIC_ECO_INPUT``             ``5_route``                       database and SDC read
``ALIC_ECO_OUTPUT``            ``5_4_eco``                       database and SDC written
``ALIC_ECO_DRC_REPORT``        ``$REPORTS_DIR/5_route_drc.rpt``  markers whose nets are rerouted
``ALIC_ECO_SLEW_MARGIN``       5 (%)                             ``repair_design -slew_margin``
``ALIC_ECO_CAP_MARGIN``        5 (%)                             ``repair_design -cap_margin``
``ALIC_ECO_HOLD_MARGIN``       5 (ps)                            ``repair_timing -hold_margin``
``ALIC_ECO_TRIGGER``           0 (ps)                            slack below which a corner is repaired
``ALIC_ECO_RIP_RADII``         1 3 8 (um, flow/config.mk)        neighbours routed again, one radius an attempt
``ALIC_ECO_ROUTE_ITERATIONS``  20                                ``detailed_route -droute_end_iter``
=============================  ================================  ==============================================

The flow's own hold margin (10 ps) is not used here: on the routed database
of flow run 16 it put 5,585 endpoints under repair, against 29 at 5 ps. The
stage exits with an error, and writes ``5_4_eco_failed.odb`` for inspection,
when the router leaves a marker or a net unrouted.

Why the earlier stage never finished
------------------------------------

The first version of the stage (runs 17a and 17b) was stopped with about
411,000 markers at 30% of the router's first iteration. To find out why, a
copy of ``5_route.odb`` of flow run 16 was given a single edit: one buffer on
``scan_in[3]``, with the wires of its two nets destroyed. The router then read
guides for every net and assigned tracks to as many wires as the full route
of run 16 had::

   [INFO DRT-0157] Number of guides:     388074
   [INFO DRT-0184] Done with 179067 vertical wires in 8 frboxes and 125651 horizontal wires in 4 frboxes.
       Completing 10% with 0 violations.
       elapsed time = 00:03:13, memory = 6392.76 (MB).
       Completing 30% with 546 violations.
       elapsed time = 00:11:13, memory = 15776.48 (MB).

The full route had done 179,064 and 125,649 wires, and reached 30% in 4
minutes. The database keeps the global-route guides of every net, so the
router lays a new route for each of them on top of the wires it already has,
and the first iteration is slower than a route from scratch. Clearing the
guides of the untouched nets did not help either (run 17b), most likely
because the router then builds guides of its own for every net without one;
that run's log was lost, so this was not confirmed.

The other suspects were ruled out on the same copy. The router's checker
(``drt::check_drc``) finds the same 391 markers on the whole die before and
after ``remove_fillers``, so the fillers leave no shapes behind. Extraction
reorders the wires but leaves their shapes as they were, and a checked window
stays clean after it. The route stage ran with the stock arguments
(``-droute_end_iter 64``), and this OpenROAD takes the routing layers (M2 to
M7) from the database, so there is no setting for the ECO to repeat. The
411,000 markers themselves were not reproduced with one buffer (546 at the
same point), so their exact count stays unexplained. Both runs, however,
routed every net again, which alone makes the stage unusable.

The fix
-------

Before the detailed router starts, every net that keeps its wires is held:
its wires are copied into special wires, the net is marked special, its
guides are set aside and its regular wire is detached from it. The router
reads special nets as fixed shapes of their own net, and routes only the
regular ones. Afterwards the special wires are deleted, the flag is cleared
and each held net gets back its own wire and guides. Holding 44,193 nets takes
about 20 seconds. The router then sees only the rerouted nets::

   eco: round 1 reroutes 70 nets, holds 44193
   [INFO DRT-0157] Number of guides:     857
   [INFO DRT-0184] Done with 384 vertical wires in 8 frboxes and 266 horizontal wires in 4 frboxes.
   [INFO DRT-0199]   Number of violations = 45.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:42:49, elapsed time = 00:07:06, memory = 7911.98 (MB), peak = 8918.90 (MB)

Pin access takes 55 seconds instead of 5 minutes. The first two iterations
take about 3 minutes each, since they still visit the whole die, and the
later ones only seconds. If markers remain on nets that were held, those nets
are released and routed in a further round, up to three rounds.

Two traps of the router had to be avoided on the way. It crashed while
writing its result back (``dbITerm::setAccessPoint`` in
``updateDbAccessPoints``) as long as the route stage's access points were
still stored in the database, so the stage deletes them before each round and
the router writes its own. It also deletes the regular wires of every special
net when it writes its result, which left 44,193 nets unrouted until the held
wires were detached for the duration of the route.

The marker beside ``kern_b``
----------------------------

The one marker that the route stage left, and that the ECO leaves too, comes
from the floorplan. ``u_kernel.kern_a.ram`` (mirrored, at 17.28, 61.68) sits
directly on top of ``u_kernel.kern_b.ram``, whose M4 obstruction covers its
whole outline up to y = 61.68. The ``rd_out[0]`` pin of ``kern_a`` lies 48 nm
above that edge, on the corner where the two SRAMs meet::

   violation type: Metal Spacing
       srcs: inst:u_kernel.kern_b.ram net:u_kernel.kern_a.pipeline_hold.d\[0\]
       bbox = (33.9760, 61.6800) - (34.0000, 61.7280) on Layer M4

No route into that pin avoids it. Given the route stage's marker report, the
stage reroutes that net as well, and the marker stays through every
iteration (it was still there at iteration 60), so the stage fails on it. The
rebuild must leave a gap between the two SRAMs. The run below was made
without the marker report, so that only the ECO's own nets were routed.

Result on flow run 16
---------------------

The figures are OpenROAD's, on RCX parasitics of the database before and
after the stage (times in ps).

=================================  ===========  ==========
Figure                             Before       After
=================================  ===========  ==========
Worst hold slack, slow corner      -0.01        6.13
Worst hold slack, fast corner      -9.33        3.88
Worst setup slack, slow corner     -24.54       -23.79
Worst setup slack, fast corner     55.24        55.52
Max slew violations (320 ps)       10 (327.25)  0
Max capacitance violations         0            0
Router markers                     1            0
=================================  ===========  ==========

The stage took 12 minutes with 7 threads, 7 minutes of it in the detailed router.
The worst hold path at the slow corner before the stage was the one from
``scan_in[3]``, so the slow figure after it bounds that path too.

The edits were 34 hold buffers (BUFx2) and 2 slew buffers, with no cell
resized or moved, and 70 nets rerouted. The router's own marker count after
the route is 0, against the route stage's 1 (the SRAM marker above, whose net
was held in this run). The stage's error exit was seen on a missing input
database and on the run in which the held wires were still lost
(``eco: failed, 0 markers left (routed: 0)``).

What is left open
-----------------

The port-skew miss on ``u_transmit.u_tx_packer.fill_q[13]`` (45.9 ps against
44.45) is a sign-off check with no repair command behind it, and the stage
makes no attempt at it. The hold miss behind ``scan_in[3]`` is 11.8 ps at SS in
sign-off but only 0.01 ps in OpenROAD. The stage raised OpenROAD's slack there
to at least 6.13 ps, which may still fall short in sign-off, and this was not
checked. Both should go with the rebuild (port buffers on ``scan_in[3]`` and
``scan_in[4]``, and the clock leaf of ``fill_q[13]``). The setup miss that
OpenROAD reports on ``fft_ready`` (-24.5 ps at the slow corner) is a port path.
``repair_timing`` could not close it, and it reads -23.79 ps after the stage.
A ``DRT-1231`` stop (a pin without
an access point) has not been seen with held nets, and the stage has no retry
for it. Sign-off was not run on the ECO'd database.

The release run (flow run 21)
-----------------------------

On the routed database of flow run 21 the stage read -0.02 ps of hold at FF
and +20.2 ps of setup at SS on its own extraction, added 22 hold buffers and
routed 40 nets again. The first round ended with three M2 shorts, each
between a new net and a held neighbour:

.. code-block:: text

   violation type: Short
           srcs: net:net4622 net:net7588
           bbox = (105.8350, 74.5560) - (105.8990, 74.5740) on Layer M2
   violation type: Short
           srcs: net:net2330 net:net7587
   violation type: Short
           srcs: net:_00490_ net:net1650

The shorts stood from the router's second iteration to its 64th. The second
round routes the held neighbours again, and it failed four times in a row:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Attempt
     - Second round
     - Result
   * - 1 (0ae7a40)
     - Neighbours' wires destroyed, routed on their restored guides
     - ``DRT-0218`` Guide is not connected to design, on all three nets
   * - 2 (0ca8f32)
     - Incremental global route around the destruction, one pin reconnected
     - ``DRT-0218`` on all three nets
   * - 3 (3f8e388)
     - Guides cleared first, 20 iterations a round
     - ``DRT-0626`` Guide loading failed: the incremental global route made
       no guides for them
   * - 4 (0534f45)
     - Guides restored with their jumper and terminal flags, which the hold
       had lost
     - ``DRT-0218`` on ``net4622`` and ``net2330``; ``net1650`` passed

The stage therefore did not finish on run 21, and run 21 was signed off on its
routed database without the stage's edits (see the run table). Why the
router refuses the restored guides of those two nets was not found. Two
causes remain to be tested: the stage deletes every stored access point
before routing, and the first round may leave part of a neighbour's wiring
that the hold did not restore.

The route step (flow run 22)
----------------------------

The fault of run 21 lay in routing the held neighbours after the new nets:
once the first round had laid the new nets beside their pins, the router
refused their guides (``DRT-0218``). The route step therefore routes the
neighbours in the same pass as the edited nets: every net with a wire shape
that overlaps a changed cell's outline grown by the radius loses its wire
and keeps its guides, and only the nets outside are held. A failed attempt
is not continued: the next one reads the edit step's database again with a
larger radius. Commit 2a3cb01 also reads the extracted SPEF into each
corner by name. Read once for both, the fast corner's hold was 3.9 ps lower
than with each corner named.

Run 22 is the stage of commit 2a3cb01 on the routed database of run 21
(``5_3_fillcell.odb``), which stands unchanged in that run's cache. The stage
itself found nothing to repair there (+3.84 ps of hold at FF, +20.16 ps of
setup at SS, against +3.1 and +21.6 ps in sign-off), so two forced runs
proved the route step, with ``ALIC_ECO_TRIGGER`` and ``ALIC_ECO_HOLD_MARGIN``
set on the command line:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 16 20 20

   * - Trigger and margin
     - Cells added
     - Nets routed
     - Markers by iteration
     - Hold at FF, before and after (ps)
     - Setup at SS, before and after (ps)
   * - 5 ps
     - 2 BUFx2
     - 4 edited, 151 neighbours
     - 139, 7, 0
     - +3.84, +5.97
     - +20.16, +20.60
   * - 10 ps
     - 24 BUFx2
     - 45 edited, 732 neighbours
     - 532, 18, 7, 4, 4, 0
     - +3.84, +2.08
     - +20.16, +18.20

Both passed in their first attempt, at a radius of 1 um, in 6 and 11
minutes of detailed routing, with the rest of the die held (44,044 and 43,444
nets). The 10 ps run is the case that failed in run 21 (22 hold buffers).

The 10 ps run missed its own target: the worst hold path after it ends on
``u_transmit.tx2.ram/wd_in[13]`` at +2.08 ps, through the new buffer
``hold7600``, where the repair had aimed at 10 ps. The resizer has no
parasitics for the nets that it edits (``EST-0027``), and the route step
also moves the wires of 732 neighbours, so the slack after routing can fall
below the margin that the repair aimed at. The stage reports the slack after
routing in its log, and sign-off judges the result.

