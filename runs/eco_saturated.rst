Release 1.2 netlist edit: STATUS.SATURATED with spare cells
==========================================================

The change is built by ``eco/run_eco.py`` on release 1.1's routed database
(``build/flow/results/asap7/alic/base/6_final.odb``). It first compares the
base's layers with the hash in ``eco/base_layers.sha256`` and stops on a
difference. ``eco/trace_nets.py`` then finds the nets to connect to by
simulating the base netlist: every flop output is a free variable, set at
random (8,192 vectors, a one-hot state and ``STATUS`` among the likely
addresses), and a net is taken when its value equals the RTL function, or
its inverse, on every vector where that function matters. The edit step
``eco/saturated.tcl`` connects the spares and names every pin it moves. The
flow's ECO route step (``flow/eco_route.tcl``) routes the touched nets with
every other net held, and the base's final targets fill, extract and stream
out the result.

Traced nets
-----------

Synthesis kept an overflow select of its own for each channel, so no XOR
was needed (E5).

.. list-table::
   :header-rows: 1
   :widths: 30 20 15 35

   * - Function
     - Net
     - Polarity
     - Driver
   * - I overflow (``difference[16] != difference[15]``)
     - ``_19967_``
     - inverted
     - ``_42508_`` NOR2x1 at (192.2, 22.1)
   * - Q overflow
     - ``_19830_``
     - inverted
     - ``_42354_`` NOR2x1 at (187.3, 10.0)
   * - FIFO pop
     - ``net1628``
     - true
     - ``place1629`` BUFx3, 13.0 um from ``spare_17_aoi22``
   * - ``core_reset``
     - ``net2004``
     - true
     - ``place2005`` BUFx5, the nearest true copy, 56.2 um away
   * - ``STATUS`` write strobe (``status_clear``)
     - ``_33607_``
     - true
     - ``_58766_`` AND2x2
   * - ``command_address == STATUS``
     - ``_22794_``
     - true
     - ``_46113_`` AND4x1
   * - ``command_value[4]``
     - ``_05116_``
     - inverted
     - the register's ``QN``
   * - ``command_is_read``
     - ``table_write``
     - inverted
     - the register's ``QN``
   * - Not the ``TABLE`` state
     - ``_05139_``
     - true
     - ``state[1]``'s ``QN``; the one-hot bit that ``response_load`` reads
       besides ``EXECUTE``
   * - Read value bit 4 ahead of ``response_value[4]``
     - ``_06969_``
     - true
     - ``_46107_``

Spares used
-----------

Twelve spares of four clusters carry the change. The list is
``eco/saturated_spares.txt``.

.. list-table::
   :header-rows: 1
   :widths: 12 18 35 35

   * - Cluster
     - Cell
     - Inputs
     - Output
   * - spare_17
     - ``spare_17_nand2``
     - A ``_19967_``, B ``_19830_``
     - ``saturated_overflow`` (I or Q overflowed)
   * - spare_17
     - ``spare_17_aoi22``
     - A1 ``net1628``, A2 ``saturated_overflow``, B1 ``saturated``, B2 ``saturated_keep``
     - ``saturated_hold_n``
   * - spare_17
     - ``spare_17_nor2``
     - A ``net2004``, B ``saturated_hold_n``
     - ``saturated_next``
   * - spare_17
     - ``spare_17_flop``
     - D ``saturated_next`` (SI, SE and CLK as at release 1.1)
     - QN ``scan_q_spare_17_flop``, its scan load kept
   * - spare_17
     - ``spare_17_inv_0``
     - A ``scan_q_spare_17_flop``
     - ``saturated``
   * - spare_07
     - ``spare_07_inv_0``
     - A ``_05116_``
     - ``saturated_clear_value``
   * - spare_09
     - ``spare_09_nand2``
     - A ``_33607_``, B ``saturated_clear_value``
     - ``saturated_keep_near`` (low when the write clears bit 4)
   * - spare_11
     - ``spare_11_buf_1`` (BUFx4f)
     - A ``saturated_keep_near``
     - ``saturated_keep``
   * - spare_11
     - ``spare_11_buf_0`` (BUFx2)
     - A ``saturated``
     - ``saturated_far``
   * - spare_07
     - ``spare_07_nand2``
     - A ``_22794_``, B ``_05139_``
     - ``saturated_status_table_n``
   * - spare_07
     - ``spare_07_nor2``
     - A ``saturated_status_table_n``, B ``table_write``
     - ``saturated_status_read``
   * - spare_07
     - ``spare_07_ao22``
     - A1 ``saturated_far``, A2 ``saturated_status_read``, B1 and B2 ``_06969_``
     - ``saturated_response_value_4``, which now drives ``response_value[4]``'s D

The flop's D is ``~core_reset & (pop & overflow | saturated & ~(status_clear
& command_value[4]))``, which is the patched RTL's next state. The read
value's bit 4 is the old value ORed with ``saturated`` for a read of
``STATUS`` outside the ``TABLE`` state. A read of ``STATUS`` gives 0 in that
bit at release 1.1, so the OR returns ``SATURATED``. The ``TABLE`` term keeps
the response register's D equal to the RTL's in every state, including the
unreachable ones, so that the equivalence check needs no invariant.

The two long nets start at registers. ``saturated`` runs from
``spare_17_inv_0`` (133.9, 22.4) to ``spare_07_ao22`` (about 40, 14), and the
clear term from ``spare_09_nand2`` (about 67, 15) to ``spare_17_aoi22``. Each
is repeated once at ``spare_11`` (92.7, 14.6), halfway, because both start
at x1 or x2 cells.

Run 27: the route step's extraction reorders every wire
-------------------------------------------------------

The first build of the change (flow run 27) used the route step's own result,
which it writes after its extraction. The change's sign-off then passed
equivalence, frozen, bench, gate simulation, rtl, mutants, coverage, slack
and goals, and failed the wiring::

   FAIL  lvs     fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS:
                 on M2 at 56.994 15.543 um, on M2 at 142.494 24.417 um, ...
   FAIL  routing fail rules/Min_Area/M2: 15613 in .../routing/violations.txt: _00041_ at 79.497 16.785 um, ...
                 note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   FAIL  drc     fail rule/V1.M2.EN.2: 13469 of 'enclosure of V1 by M2 on one side : 5nm' ...

The extractor orders the wires of every net, held or not, into long paths
before the step writes the database. The router's patch rectangles are lost
on the way (the base wrote ``net6074`` with a ``RECT ( -23 -9 0 9 )`` on M2,
the change without), and five paths end in a 3 nm segment with no
extension, which KLayout's DEF reader joins to its neighbour, so that the
segment is missing from the GDS::

   Warning: Joining path (or parts of it) because of short-edged begin or end segments
            (layer M2 (20/0), first point 142713,96543) (line=356081, cell=, file=6_final.def)

The release 1.1 flow never met this, because its ECO stage had nothing to
repair and copied the routed database. ``eco/route.tcl`` now runs the same
route step unchanged and saves the database when the step checks its
placement, after routing, fill and the supply connections and before the
extraction. ``eco/run_eco.py`` continues from that database (flow run 28).

The run's other findings held: the frozen check passed with no cell added,
removed, moved or resized, equivalence proved the patched RTL's synthesis
against the edited netlist, and every project check passed on its layout.

Run 28: end-of-line and corner spacing against held wires
---------------------------------------------------------

With the database taken ahead of the extraction (flow run 28), every net
that the route step held kept its wires, patches included, and the GDS held
every shape: the change's sign-off passed lvs and 28 checks in all. It
failed routing with 23 markers and drc with three, all at new wires::

   FAIL  routing fail rules/Lef58EolKeepOut/M4: 6 in .../routing/violations.txt:
                 _22794_ and net2194 at 47.417 17.088 um, ...
                 fail rules/Corner_Spacing/M2: 5 in .../routing/violations.txt:
                 _22581_ and _22582_ at 30.181 15.525 um, ...
   FAIL  drc     fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (128.80, 13.63)
                 fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (145.47, 14.51), (145.50, 14.51)

The route step holds every other net as special wiring. The router keeps
its new wires off those shapes, but does not apply the technology LEF's
end-of-line keep-out and corner spacing rules against them, so a rerouted
net could end 10 to 20 nm too close to a held one. Its own marker count
was 0.

The router's rule check (``drt::check_drc``) over the whole die finds 328
markers on release 1.1's routed block, which sign-off does not count (it
reads the layout back from DEF in tiles). On run 28's routed change it found
336, of which 27 are not on the base, and those 27 cover every location
that sign-off reported. Runs 29 and 30 ran that check on the base and on
each routing result, freed the nets of every marker that the base lacks
(``eco/reroute.tcl`` and ``eco/check_routing.tcl`` of commit 2641a02, since
removed) and routed them again with the same route step, up to four rounds.

Runs 29 and 30: routing rounds do not converge
----------------------------------------------

Run 29 checked each result against the base with the router's rule check
and routed the nets of the new markers again, with every other net held as
before. The new markers went from 27 to 9, 4 and 3 over four checks, and
some nets (``_22581_``, ``_25406_``, ``_26384_`` and ``net2328``) came back in
every round. Run 30 freed, with the marked nets, every held net within 1 um
of a marker (634 nets in the first round). The second check found 29 new
markers on 50 nets, more than the first, so the run was stopped. Both
rounds keep the held nets as special wiring, so every edge between a
rerouted and a held wire stays open to the same fault.

Run 31: only the changed nets have guides
-----------------------------------------

Run 31 cleared the global-route guides of every net but the 27 changed ones
and ran the detailed router on the edited database with all other wiring
left regular, so that the router read every other wire as routed shapes
under all of the technology LEF's rules. The script read the edit step's
database in the flow's environment (``make ... run RUN_SCRIPT=...`` with
``FLOW_VARIANT=saturated``) and ran::

   load_design 5_4_eco_edit.odb 5_4_eco_edit.sdc
   # every net outside the reroute list of 5_4_eco_edit.txt
   $net clearGuides
   # every iterm and access point, as flow/eco_route.tcl does
   $iterm clearPrefAccessPoints
   odb::dbAccessPoint_destroy $access_point
   detailed_route -output_drc DRC_REPORT -droute_end_iter 20 -verbose 1
   write_db ROUTED_DATABASE

It routed the 27 nets alone::

   [INFO DRT-0184] Done with 188 vertical wires in 8 frboxes and 133 horizontal wires in 4 frboxes.
   [INFO DRT-0199]   Number of violations = 152.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 8.

It swept the whole die in every iteration, took 43 minutes, and stopped at
8 markers. Against the base, 5 were new, among them a short on M2 between
``saturated_next`` and ``_02307_`` at the ``D`` pin of ``spare_17_flop``::

   run_eco:   new marker Lef58EolKeepOut (137.9810, 51.4560) - (138.0130, 51.4800) on Layer M4 on net1669 net1911
   run_eco:   new marker Short (135.5710, 22.6260) - (135.6350, 22.6440) on Layer M2 on _02307_ saturated_next

Run 32: the change at commit 04d7475
------------------------------------

Run 32 built the change from run 26's base with the scripts of run 28 and
repeated it exactly: the router's marker counts (648, 70, 61, 5, 4, 4, 0)
and OpenROAD's slacks (+9.78 ps setup at SS, +10.10 ps hold at FF) were
run 28's, and its Liberty views equal run 28's once sorted. ``make
eco-signoff`` gave 27 passed checks, with routing and drc open, and the
project's checks all passed (runs/run32_change_signoff.txt). The spare check
was run three times on the change's database::

   check_spares: change mode, 12 used spare cells listed in eco/saturated_spares.txt, 364 held to the release rules
   check_spares: PASS
   (without the list)       check_spares: FAIL, 34 problems
   (spare_11_buf_0 left out) check_spares: FAIL, 3 problems

The last two runs were made on run 28's database, which run 32 repeats.

Run 33: a clean-up pass, not finished
-------------------------------------

Run 33 started from run 32's routed change, freed the 22 nets of the 27 new
markers of the first check, gave guides to those nets alone, and ran the
detailed router with every other wire regular, as run 31 did. The router
read 242 markers after its first iteration and 21 after its second (about
10 minutes each, over the whole die), and the run was stopped there at the
end of the session, without a rule check against the base.

Runs 34 to 36: held nets near the new wires kept regular
--------------------------------------------------------

Runs 34 to 36 tried the route step with the held nets near the new wires
left as regular wiring, so that the router would read them under every rule.
``eco/route.tcl`` of commit 0d99444 hooked the router's start and, before it
ran, gave each held net with a special-wiring shape within 1 um of a guide of
a net to route its regular wire back, without guides. Nets farther away
stayed special. Run 34 (from the edit, 20 iterations) kept 18,716 held nets
regular and 25,927 special. Pin access took 5.7 minutes, and the router's
iterations read 1,324, 59, 36 and 11, then stayed between 11 and 14. It ended
after 44 minutes with 14 markers of its own, none of them on the base's
check, among them a spacing fault between ``ring_clk`` and ``VSS`` on M1 and
M2 at (39.55, 11.31) and a short between ``net1908`` and ``_29693_`` on M3 at
(139.32, 53.90). The router had rewired 108 of the regular nets that had no
guides, since it rips up any regular net in a window with a marker. Run 35
repeated run 34 with up to 64 iterations. It matched run 34 in the first
iterations and then grew to 34 markers by iteration 22, so it was not
converging. Run 36 started from run 32's routed change, freed its 22 marked
nets and the 634 nets within 1 um of them, and kept 21,305 held nets regular.
The router read 2,174 and then 95 markers, and the run was lost with the
machine before it ended.

Run 37: the held wires without their patches
--------------------------------------------

The route step copies each held net's wire into special wiring with OpenDB's
path iterator (``dbWirePathItr``), and that iterator skips the wire's patch
rectangles (``RECT`` in the DEF), which the router adds at wire ends for the
minimum area rule. The router therefore saw every held wire without its
patches, laid new wires within end-of-line and corner spacing of them, and
reported no marker, while sign-off read the patches back. Every fault of run
28 lies at the end of a held wire. ``eco/route.tcl`` now adds the patches of
each held net to its special wiring, read from the wire's encoding, when the
route step has made the net special. In the first route of run 37::

   eco: 27 edited nets and 367 neighbours within 1 um of 12 changed cells to route
   eco_route_saturated: added 67730 patch rectangles of 31088 held nets to their special wiring
   [INFO DRT-0199]   Number of violations = 658.
   ...
   eco: router's final marker count 0, on nets:

Sign-off's routing check then found 2 markers in place of 23, both corner
spacing on M2 between a new and a held wire::

   fail rules/Corner_Spacing/M2: 2 in .../routing/violations.txt: _25059_ and net1802 at 38.713 50.625 um,
        net1996 and net2328 at 65.237 11.745 um

The router still misses some corner spacing faults against held wiring.
The change's ECO stage therefore ends with clean-up rounds
(``eco/reroute.tcl``): each round frees the nets listed for it in
``eco/saturated_reroute.txt`` on the routed block and runs the same route step
on them alone, with every other net held and its patches in place. Each line
of the list holds the two nets of each fault that sign-off found after the
previous round, each round starting from the one before. The first round
routed the four nets of the two faults (router markers 87, 14, 12, 0), and
sign-off found one new corner spacing fault, between ``_21991_`` and
``net2328`` at (66.793, 13.599). ``net2328`` is a long net, so the second
round routes only ``_21991_`` (a short net) again, with ``net2328`` held
(router markers 1, 0). Sign-off's routing check then passed.

The rounds of run 37 were run one at a time on the same build, by the
functions of ``eco/run_eco.py`` that the stage calls, while the list grew,
and the stage key was then written for the finished result, so run 37 did
not run ``eco/run_eco.py`` end to end with its final list. The first
round read the list through an earlier form of ``eco/reroute.tcl`` that
took one round from a file, with the same nets in the same order. The stage
ran end to end with its final list inside ``make signoff`` on runs 39, 40
and 41 (section Where the change stands).

``make eco-signoff`` on run 37 (runs/run37_change_signoff.txt) passed 29
checks, routing and drc among them, with record open (no row of the change
yet) and drc failing only because its pending row still stood, which was
then removed. The frozen check counted 335 nets rerouted and no cell added,
removed, moved or resized. The project's checks all passed: base layers,
four-state on the copy, scan flush, clock tree, layout, stall and broadcast,
spare check with the list, and the integration check on the change's views,
which differ from run 32's (the routing of 335 nets moved) and are committed
under views/saturated.

Where the change stands
-----------------------

Release 1.2 is signed off by its release run, flow run 41: one ``make
signoff SIGNOFF_FLAGS="--record -j 7"`` from a clean checkout of commit
fe96dd3 with an empty build/. The change's stage ran end to end with the
final list of clean-up rounds: the base-layer hash of the rebuilt base
equalled eco/base_layers.sha256, the router's counts were those of run 37 in
every round (first route 658, 57, 49, 4, 4, 0; round 1 87, 14, 12, 0; round
2 1, 0), and the change's sign-off gave SIGNOFF PASS with 29 checks passed,
routing, drc, frozen and lock among them. The frozen check counted 335 nets
rerouted and no cell added, removed, moved or resized. The worst paths
through the change's nets were those of run 37 (runs/run41_eco_paths.txt).
Runs 39 and 40 before it, from clean checkouts of commits 287b846 and
fe96dd3, gave the same figures; run 39 failed only the change's record item
(its pending row still stood), and run 40 could not judge the lock item
because its checkout lay where the locked limits' source was not found.

Earlier state, before run 37
----------------------------

Three routing attempts after run 28 missed, so the change is built as in
run 28: the flow's ECO route step, with the database taken ahead of the
step's extraction. Its routing and drc items (23 markers at sign-off, and
the same faults in the deck) stand on the pending list with this cause. The
next attempt should hold the other nets without making them special, so
that the router applies every rule at the edge between new and held wires,
or limit the router's sweep to the changed region.
