# Istres-ALIC

Istres-ALIC is the adjacent leakage interference canceller of a DOCSIS 4.0
full-duplex cable modem. It computes, for every downstream subcarrier after
the 4K FFT, the leakage of the modem's own upstream OFDMA transmission from
the known transmit points (a 32-tap complex sum over the two upstream symbols
that overlap the FFT window), and subtracts it before the equalizer. The
block `alic` is hardened flat on ASAP7 at 1.125 GHz (889 ps) with six SRAM
macros, eight multiply-accumulate lanes, a global stall and a control ring
node on its own 100 MHz clock.

Release 1.2 adds one sticky status bit, `STATUS.SATURATED`, which shows
that the subtract stage clipped a subcarrier. It is made as a change of the
metal and via layers of release 1.1 alone, with twelve of its spare cells,
and is judged by a sign-off configuration of its own against release 1.1's
routed database. Release 1.2 is signed off: its release run, flow run 41,
gave SIGNOFF PASS for release 1.1 and for the change from one `make signoff`
(section Release 1.2 below).

![Routed alic, flow run 26, the release run of release 1.1](runs/final.png)

The picture shows the routed block of flow run 26: the descriptor SRAM at the
west edge, the two kernel SRAMs stacked and the three transmit buffers side
by side in the west half, with their pins facing east, and the logic in the
east half. Blue, red and green are the signal wires on M5, M6 and M7.
runs/placed_units.png shows the placed cells of the same run coloured by
unit, the 34 spare-cell clusters framed in black, the port sides and the
clock trunk.

## Releases

Each release is named by the commit from which its release run was built.
The run records follow in later commits.

| Release | Commit | Run | Verdict | What changed |
|---|---|---|---|---|
| 1.0 candidate | 17f5bf32dce3ec9a8191215cf3fd349d89c66fb6 | flow run 21 | SIGNOFF PASS (27 checks), but its final stage, sign-off and views were run by hand past a failing ECO stage, and the integration check failed at SS | first signed-off layout |
| 1.0 | 5fa71e442dd0246d4b99b443d1afd58db875b2d0 (flow and design files as at 2a3cb0138ffef1b72e6f1f0ce92a90f9ff197f1a) | flow run 23, one `make signoff` from a clean checkout of 2a3cb01 | SIGNOFF PASS (28 checks), every project check and the integration check passed | FFT port registers held beside their pins, ECO route step |
| 1.1 | b510c049797b2140242b973c0b2237663711497e | flow run 26, one `make signoff` from a clean checkout of b510c04 | SIGNOFF PASS | spare cells, early timing views for hold, views committed under views/ and compared by the rebuilt check, bench run `rate` |
| 1.2 | fe96dd3284e318cf037ed26b779c1e4e948297f3 | flow run 41, one `make signoff` from a clean checkout of fe96dd3 | SIGNOFF PASS for release 1.1 (signoff/alic.toml, 29 checks, lock and rebuilt among them) and for the change (signoff/alic_saturated.toml, 30 checks, lock, frozen and rebuilt among them), every project check passed on both, the integration check on the change's views | `STATUS.SATURATED`, a metal-only change on release 1.1's routed database with 12 spare cells (eco/) |

Release 1.0 stays buildable from its commit. Its figures are in runs/runs.rst
(run 23) and in the README of that commit.

Release 1.2 is signed off. One `make signoff SIGNOFF_FLAGS="--record -j 7"`
from a clean checkout of commit fe96dd3 with an empty build/ (flow run 41,
the release run of release 1.2, 79 minutes) rebuilt release 1.1 and gave it
SIGNOFF PASS (29 checks) with the sign-off figures of run 26, then built the change on that database
and gave it SIGNOFF PASS (30 checks, lock and frozen among them; antenna,
levels, faults and record not applicable: the kit has no antenna rules, no
macro is a hardened block, no fault is listed, and the run wrote the record),
with every project check passing on both. Its figures are in section
Release 1.2. Two earlier runs from clean checkouts: flow run 39 (commit
287b846) failed only the change's record item, because that item's pending
row still stood while the run wrote the change's figures; flow run 40
(commit fe96dd3) passed both configurations with the same figures as run
41, but its checkout lay where the locked limits' source could not be
found, so its lock item was not applicable and not judged. Release 1.1
stays signed off and buildable from its commit, and its figures and
configuration (signoff/alic.toml) are unchanged.

## Targets and results

Release 1.1 is signed off. One `make signoff SIGNOFF_FLAGS="--record -j 7"`
from a clean checkout of commit b510c04 with an empty build/ (flow run 26,
the release run of release 1.1) rebuilt it from synthesis through the spare
cells, routing, the ECO stage and the GDS to the views, and gave **SIGNOFF
PASS** (29 checks passed, the lock and rebuilt checks among them; frozen,
antenna, levels, faults and record not applicable, the record because the
run wrote runs/signoff.csv). The rebuilt check found the seven committed
views equal to the ones just built. The project's own checks and the
integration check passed in the same command, which ended with exit status 0
after 120 minutes. Every figure below is from run 26 unless the Run column
says otherwise. Its worst setup and hold paths at SS and FF are in
runs/run26_paths.txt.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup at SS (889 ps), functional mode | 0 | +8.5 ps, TNS 0 (`fft_index[0]` to `u_group.setup_group[2]`); +140.1 ps at TT, +187.6 ps at FF | sign-off, run 26 |
| Hold at SS, TT and FF, both modes | 0 | +28.1 ps at SS, +17.9 ps at TT, +10.7 ps at FF, the same in both modes | sign-off, run 26 |
| Shift mode (5 ns) setup | 0 | +595.7 ps at SS | sign-off, run 26 |
| No logic path from an input port to an output port | none | none (13 to `fft_ready` at the RTL freeze) | `make layout-check`, run 26 |
| Stall tree and tap broadcast setup at SS, no exception (exit criterion 3) | 0 | stall +102.8 ps, broadcast +128.6 ps, no exception on either | `make stall-broadcast`, run 26 |
| Throughput, 3,840 subcarriers | at most 15,360 cycles | 15,342 cycles | bench `workload`, run 26 |
| Latency, input to output | at most 44 cycles | 42 cycles | bench `workload`, `gaps`, run 26 |
| Mapper rate | 1,920 points in each 20 us symbol | every symbol taken by cycle 21,091 of 22,497 | bench `rate`, run 26 |
| Lanes | 6 to 12 | 8 | bench `workload` |
| Random stalls on every interface | output identical to the unstalled run | identical | bench `stalls` (two seeds) |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off, run 26 |
| Line and branch coverage | 90% | 100%, 100% | sign-off, run 26 |
| Cells | planned 50,000 placed | 38,847 synthesized, 44,749 placed (of them 376 spare cells and 68 tie cells of the spares), 36,854 logic in the sign-off's count, 6,152 registers in the design and 36 spare flops | sign-off and `make layout-check`, run 26 |
| Spare cells | about 1% of the logic cells, in clusters, one within about 20 um of each unit | 376 spare cells (340 logic, 36 scan flops) in 34 clusters, 0.96% of the logic cells at placement, every unit's register centroid within 11.4 um of a cluster | spares stage and `make spare-check`, run 26 |
| Die (locked outline) | at most 22,588 um2, 2:1, 53% starting utilization | 212.544 x 106.272 um (22,587.5 um2), 53.0% starting, 58.6% placed in the sign-off's count with taps and spares; 57.8% of cells and macros without fill, taps (0.6%) and spares (0.25%) | sign-off and `make layout-check`, run 26 |
| SLVT share of cells | at most 35% | 17.1% | `make layout-check`, run 26 |
| Clock insertion delay, core_clk | at most 350 ps | 327.2 ps at SS, 220.0 ps at FF | `make clock-tree`, run 26 |
| Clock skew, core_clk | at most 80 ps | 69.2 ps at SS, 53.3 ps at FF (derated spread 112.3 and 80.0 ps) | `make clock-tree`, run 26 |
| Clock insertion delay and skew, ring_clk | 350 ps, 80 ps | 156.9 ps and 27.3 ps at SS, 93.8 ps and 21.6 ps at FF | `make clock-tree`, run 26 |
| Port register skew | 5% of the period (44.45 ps) | 21.7 ps at SS, 19.9 ps at TT, 18.4 ps at FF, 0 of 234 port registers over | sign-off, run 26 |
| Clock slew at TT | 60 ps | 47.5 ps | sign-off, run 26 |
| Slew and capacitance | 320 ps, 23.04 fF (Liberty) | 266.2 ps, 11.5 fF | sign-off, run 26 |
| Power at the workload | none stated | 51.5 mW at TT, of which 36.0 mW in the SRAMs and 3.1 mW in the clock | sign-off, run 26 |
| Static IR drop per rail | at most 3% | 1.03% VDD (7.2 mV), 1.03% VSS | sign-off, run 26 |
| Routing | no marker | 0 markers | sign-off, run 26 |
| DRC, LVS | clean | clean (25,642 markers of 15 rules that stock blocks break are not judged) | sign-off, run 26 |
| Scan chains | 8, flushed | 8 chains (804 or 805 flops on clk, 551 on ring_clk, the 36 spare flops among them), all pass | `make scan-flush`, run 26 |
| Hand-off views against the block's own timing | within 45 ps on 17 ports, and hold at every output | named ports within 36.8 ps at SS and 18.9 ps at FF, hold at all 110 outputs within 22.4 ps at SS and 7.4 ps at FF | `make integration-check`, run 26 |
| Committed views equal the rebuilt ones | LEF, timing, early and constraint views | 7 of 7 equal, byte for byte | sign-off, run 26 |

## Status

Closed (SIGNOFF PASS on run 26, from one `make signoff`):
- the specification (doc/), the reference model, the full-size RTL, the
  self-checking testbench with its twelve runs, mutants and coverage (in CI);
- the registered `fft_ready` (design review R3-1 to R3-5), the clock trunk
  and gate-level tree, the buffered scan ports, the frozen outline, the gap
  between the stacked kernel SRAMs, the repair margins and the FFT port
  region at the west edge;
- the spare cells: a flow stage of their own after global placement, 34
  clusters on a grid, in the SRAM pin channels and at every unit, with the
  logic spares tied and dont_touch and the spare flops on the clock tree and
  in the scan chains (*Specification*, section Spare cells; *Integration*,
  section Late fixes), and the spare check;
- the early timing views, which carry each output's earliest change for
  hold at the chip, and the integration check of hold at every output;
- the committed views under views/, compared with every rebuild;
- the ECO stage (edit and route steps, proved on run 21's database in run 22);
- for release 1.2: the patch of the RTL, model and bench with the new case
  `saturated`, the copy and its design file, the net tracing, the netlist
  edit on twelve spares, the change's configuration with `[frozen]` and its
  goals, the spare check with the list of used spares, and the hash of
  release 1.1's base layers;
- every sign-off check, and the project's clock-tree, scan flush, layout,
  four-state, stall and broadcast, integration and spare checks.

Closed for release 1.2 (SIGNOFF PASS for both configurations on run 41,
from one `make signoff`): the change's stage end to end with its final
list of clean-up rounds, its routing and drc, the frozen check against
release 1.1's routed database, the change's record in runs/signoff.csv,
and every project check on the change.

Open: nothing on the pending list, which is empty. The router counts of
the change's stage were equal in runs 37, 39, 40 and 41 (658, 57, 49, 4, 4,
0; then 87, 14, 12, 0; then 1, 0), all on 7 threads with the same tools.
The weaknesses below stand.

RTL freeze is declared at the RTL of commit f4ff27e. Two changes were made
since, each with its reason in *Specification* and *Design review*, and none
for release 1.1. The CI (`.ci/run`, which runs `make test`) passed from a
clean clone with an empty HOME at the release commit b510c04, and with the
change's bench and four-state check at commit 1af4ea3 (16.5 minutes) and
at release 1.2's commit fe96dd3 (about 17 minutes, exit status 0). It does
not run the back end.

## Release 1.1

Release 1.1 contains the RTL, the testbench and model, the constraints, the
flow and its checks, the sign-off configuration, the run records of this
repository, and the hand-off views below. The LEF, the four Liberty views and
both constraint files are committed under views/. They are written by
`make views` (flow/write_views.sh, flow/write_views.tcl and
flow/write_views_mode.tcl) from the routed database of flow run 25, and every
whole sign-off compares them with the views that it has just rebuilt (the
rebuilt check, with the Liberty figures allowed 1% or 0.5 ps). The layout,
the netlist and the parasitics are not committed, since the project keeps no
GDS, netlist or SPEF. `make views` rebuilds them into build/views from the
routed database, and `make signoff` does so from a clean checkout.

| View | File | Size (bytes), run 26 |
|---|---|---|
| Layout, routed and filled, SRAMs as empty cells | alic.gds (build/views) | 56,311,872 |
| Abstract | views/alic.lef | 42,986 |
| Timing views at SS and FF, latest change of each output | views/alic_slow.lib, views/alic_fast.lib | 213,654 and 213,241 |
| Early views at SS and FF, earliest change of each output | views/alic_slow_early.lib, views/alic_fast_early.lib | 213,660 and 213,247 |
| Netlist with scan and spare cells | alic.v (build/views) | 5,519,887 |
| Parasitics at SS and FF | alic_slow.spef, alic_fast.spef (build/views) | 59,383,434 each |
| Constraints, functional and shift modes | views/alic_func.sdc, views/alic_shift.sdc | 248,267 and 241,695 |
| Reference model | model/ | |

*Integration* describes how to place, clock, reset, test and power the block
with these views, how to read the timing and early views, and how to make a
late fix with the spare cells.

## Release 1.2

Release 1.2 is release 1.1 with `STATUS` bit 4 `SATURATED` (*Interface*,
section Register map; *Specification*, section Release 1.2). The bit is set
when a beat leaves the subcarrier FIFO with its I or Q difference saturated,
is cleared by writing 1 or by a core reset, and lets software see that a
kernel table at the wrong scale or an overshooting leakage estimate clipped
subcarriers. The change came after the RTL freeze and is made in the metal
and via layers of release 1.1 alone:

- rtl/, the constraints, the flow and signoff/alic.toml stay as at release
  1.1, so `make` rebuilds release 1.1's routed database, and release 1.1
  still signs off on it.
- eco/saturated.patch changes the RTL, the model, the testbench and its
  cases. `make eco-copy` applies it to a copy under build/eco/saturated and
  writes that copy's design file (eco/write_design.py), so the change's
  bench, coverage, mutants, gate simulation and rtl check judge the patched
  sources.
- `make eco-final` (eco/run_eco.py) checks that the rebuilt base has
  release 1.1's base layers (eco/base_layers.sha256), traces the nets to
  connect to in the base netlist (eco/trace_nets.py), connects twelve spare
  cells (eco/saturated.tcl, list in eco/saturated_spares.txt), routes the
  changed nets with every other net held (the flow's ECO route step, through
  eco/route.tcl, which adds each held net's patches to its held wiring and
  keeps the database from before the step's extraction), routes the nets of
  the last corner spacing faults again in clean-up rounds (eco/reroute.tcl,
  rounds in eco/saturated_reroute.txt), and runs the base's fill,
  extraction and GDS steps.
- signoff/alic_saturated.toml includes the same locked limits, names the
  copy's design file and the synthesis of the patched copy (so that equiv
  proves the change), and holds the change to release 1.1's routed database
  with `[frozen]` (base layers, ports, pins, pin order, outline and clock
  tree) and its own goals of no cell added, removed, moved or resized.
- `make signoff` builds and signs off release 1.1 and the change side by
  side, with the project's checks on both.

runs/eco_saturated.rst records every spare used, with its pins and nets, the
traced nets and the routing runs of the change.

The figures below are from flow run 41, the release run: the change built
by `make signoff` on the base that the same command rebuilt (its base layers
equal to eco/base_layers.sha256), and judged by
signoff/alic_saturated.toml with SIGNOFF PASS, 30 checks passed, lock,
frozen and rebuilt among them (antenna, levels and faults not applicable,
and record not applicable because the run wrote the change's rows of
runs/signoff.csv). runs/run41_signoff.txt is an excerpt of its console.
The worst setup and hold paths of the change at SS and FF are in
runs/run41_change_paths.txt, its worst paths through the change's nets in
runs/run41_eco_paths.txt, and its layout picture is
runs/final_saturated.png (the same picture as on run 37).

| Target | Limit | Measured, run 41 |
|---|---|---|
| Cells added, removed, moved, resized (the change's goals) | 0 each | 0, 0, 0, 0 |
| Frozen: base layers, ports, pins, pin order, outline, clock tree | unchanged from release 1.1's routed database | 0 changes in each; 335 nets rerouted |
| Base layers against release 1.1 (eco/base_layers.sha256) | equal | equal on the rebuilt base and on the change's layout |
| Spares used | from the plan, metal only | 12 of 376: five at spare_17, four at spare_07, one at spare_09, two at spare_11 |
| Equivalence with the patched RTL's synthesis | proved | pass (6 of 6 items) |
| Setup WNS, functional mode | 0 | +8.5 ps at SS (the release 1.1 path `fft_index[0]` to `u_group.setup_group[2]`), +140.0 at TT, +187.5 at FF |
| Setup WNS, shift mode | 0 | +596.9 ps at SS, +695.7 at TT, +747.0 at FF |
| Hold WNS, both modes | 0 | +27.7 ps at SS, +17.6 at TT, +10.1 at FF |
| Worst paths through the change's nets (eco/report_paths.tcl, 6_final.spef) | 0 | setup +105.4 ps at SS (`command_address[9]` to `response_value[4]`), hold +37.0 ps at FF (`command_is_read` to `response_value[4]`) |
| Bench, gate simulation, coverage on the patched copy | pass, 90% | pass (bench 16 of 16, gate simulation 24 of 24, coverage 3 of 3 items) |
| Mutants | 85%, 70% in control | 93.3%, 90.0% in control |
| Routing | no marker | 0 |
| DRC | clean | clean |
| LVS, power, IR drop | clean, 3% | clean, 51.5 mW, 1.03% |
| Clock insertion delay and skew, core_clk | 350 ps, 80 ps | 326.9 ps and 69.2 ps at SS, 219.7 ps and 52.4 ps at FF (release 1.1: 327.2 and 69.2 at SS) |
| Hand-off views of the change against its own timing | within 45 ps on 17 ports | within 36.8 ps at SS and 18.9 ps at FF, hold at every output passed |
| Committed views of the change equal the rebuilt ones | 7 views | 7 of 7 (rebuilt check) |
| Project checks on the change | pass | scan flush (release 1.1 chain list, 8 of 8 chains), clock tree, layout, constraints, stall and broadcast (stall +102.3 ps, broadcast +129.3 ps), spare check with the list (376 of 376, 12 used), four-state on the copy, integration check on the change's views |

The routing faults of runs 28 to 36 came from the flow's ECO route step: it
copies each held net into special wiring with an OpenDB iterator that leaves
out the router's patch rectangles, so the router could not see them. With
the patches added (67,730 rectangles on 31,088 held nets) the faults fell
from 23 to 2 corner spacing faults, and two clean-up rounds on four nets and
then one cleared them. runs/eco_saturated.rst gives the runs.

## Using it

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, Icarus
Verilog, KLayout and Python 3 with PyYAML.

    make test            # CI: model, cases, bench, mutants, coverage, four-state check,
                         # the same for release 1.2's patched copy,
                         # flow to global placement, early sign-off, floorplan check
    make function        # bench, mutants and coverage only
    make final           # flow to the routed, repaired, filled and streamed block
    make signoff         # the flow, the whole sign-off, the project's own checks and the views
    make views           # hand-off views in build/views and the integration check
    make stall-broadcast # stall tree and tap broadcast at SS, with no exception on them
    make spare-check     # every planned spare cell in the routed database and the netlist
    make eco-function    # release 1.2: bench, mutants and coverage of the patched copy
    make eco-final       # release 1.2: the change on the base's routed database, to its GDS
    make eco-signoff     # release 1.2: its views, its sign-off and the project's checks on it

`build/` holds every result and can be a link to a cache folder. Flow stages
rerun when the content of their inputs changes (flow/run_stage.py keeps a
hash of each stage's RTL, constraints, settings and scripts). The stages are
synth, floorplan, global-place, spares (the spare-cell clusters, fixed and
tied, *Specification*, section Spare cells), place, scan (chain stitching),
cts (trunk and tree), grt, route, eco (repairs on the extracted routed block,
then routing of the touched nets and their neighbours, with the rest held)
and final (density fill, extraction, reports and GDS).
`make signoff SIGNOFF_FLAGS=--record` also writes the run's main figures to
runs/signoff.csv, which later runs are compared with.

The reference model runs on a folder of your own vectors with
`model/run_model.py VECTORS OUTPUT`, and writes `eq.mem` and `ring_rsp.mem`
in the testbench's format. *Specification*, section Reference model, gives
the formats and how the testbench compares its output with the model's.

## Verification

Only the verdict SIGNOFF PASS of `signoff` signs the design off, and the
checks that it makes are not repeated here. The project's own checks cover
what it does not measure:

| Check | Script | Result on run 26 |
|---|---|---|
| Scan flush through all eight chains at the 5 ns shift clock, with the spare flops counted against the chain list | tests/scan_flush/run.sh | pass, 8 of 8 chains, 6,180 scan flops of which 36 spares |
| Insertion delay and skew at SS and FF over every register and SRAM clock pin | flow/check_clock_tree.tcl | pass |
| Outline, utilization (placed cells and macros, with taps and spares apart and fill left out), macros, pin sides and layers, signal layers, SLVT share, chains | flow/check_floorplan.py | pass, placed utilization 57.8% of cells and macros, taps 0.6%, spares 0.25% |
| Constraints of both modes with a clean check_setup, and no logic path from an input port to an output port | flow/check_constraints.tcl | pass |
| No control output unknown after reset (four-state, Icarus), also with a beat held from time 0 | tests/four_state/run.sh | pass, 2 runs |
| Stall tree and tap broadcast at SS with no exception on them | flow/check_stall_broadcast.tcl | pass, stall +102.8 ps, broadcast +128.6 ps |
| Hand-off views in a generated top: arcs, pins, endpoints, 17 ports against the block, and hold at all 110 outputs against the block's earliest change | flow/integration/run.sh | pass, named ports within 36.8 ps at SS and 18.9 ps at FF, hold at the outputs within 22.4 and 7.4 ps (failed on run 21 at SS: 72.2 ps on `fft_i[3]`) |
| Every planned spare cell in the routed database and the hand-off netlist, with its master, place, orientation and ties, and every spare flop stitched | flow/check_spares.py | pass, 376 of 376 |

Each of these checks was seen to fail once on a broken input: the scan flush
on a netlist with two SI connections of chain 3 swapped, the clock tree check
on run 16's clock tree (insertion and skew over the limits), on a database
without a tree and on one with an SRAM clock pin cut, the layout check on a
wrong outline, on an SLVT-heavy copy, a copy with an M8 signal wire, broken
chain lists and run 16's abutted kernel SRAMs, the constraint check on run
16's placed database (13 logic paths from `fft_index` and `fft_sos` to
`fft_ready`), the four-state check as described in the run record *Four-state
reset check* and on a ready register without reset, the stall and broadcast
check with a 600 ps clock and an added false path, the integration check
on a Liberty without `eq_valid` and on the views of release 1.0, whose single
clock-to-output table per output is up to 228.4 ps late for hold at SS on
`eq_valid` (run record *Output spread*), and the spare check on run 25's
routed database with `spare_17_nand2` removed and on a netlist without it.

For release 1.2 the same checks run on the change (`make eco-signoff`),
and two gained a mode or a sibling. The spare check takes the list of the
spares that a change used (`SPARE_USED`); on run 28's change it passed with
eco/saturated_spares.txt, and failed without the list (34 problems on the
twelve used spares) and with `spare_11_buf_0` left out of it (3 problems).
eco/base_layers.py hashes every instance's name, master, place and
orientation; it gave release 1.1's hash on runs 25 and 26 and on both
rebuilt bases and change layouts of runs 27 and 28, and failed on a copy of
run 26's database with `hold7143` moved by one site. The patched bench
chains the new case `saturated` onto the run `errors` (`+test=errors,saturated`),
because the sign-off allows twelve runs. It saturates I alone, Q alone and
both, up and down, gives exact 0x7FFF and 0x8000 without overflow, clears
with a write of bit 4 in the cycle of a saturated pop and after it, leaves
the bit on writes of 0 and of 0xE, and clears it with a core reset in
mid-traffic, under random stalls. Every existing run checks bit 4 at each
`STATUS` read against the model. Ten broken copies of the new RTL (the clear
inverted, the event-wins term dropped, either overflow ignored, exact rails
counted, the reset removed, the clear taken from bit 3 or from any write,
the event without the pop, bit 4 read as 0) each failed the bench. Its
default mutant draw takes no mutant in the new logic; a draw with another
seed took one (`saturation_event` stuck at 0), which `reset_core` caught.

The testbench (tb/alic_tb.sv) is self-checking against vectors that the
reference model (model/) writes into tests/cases/. Its twelve runs and what
each covers are listed in *Design review*. For this release it gained two
checks of what the specification requires: in every run, a ring command sent
while the FFT holds a group open must be answered within 16 ring cycles
(*Specification*, section Access schedule), and the run `rate` paces the
mapper at 1,920 points in each 20 us symbol and fails a symbol that is not
taken within its period. Each was seen to fail on a broken copy of the RTL.
The same four mutants still survive in the sign-off run, within the bar.
*Design review*, section Surviving mutants, gives the runs tried against
each:

| Mutant | Why no test catches it |
|---|---|
| `open_tag[0]` stuck at 0 in the stall unit's bank compare | cause 2 of the stall holds for about 13,800 cycles over the runs, always with equal tags and nothing in flight, so the mutant only drops stall cycles of an idle pipeline |
| `next_tag_q[1]` stuck at 1 | the same stall cause 2 tag logic |
| `fill_q[26]` stuck at 1 in the packer's clean test | only `map_ready` timing moves, by at most one clearing pass, which the interface leaves free and which run `rate` absorbs |
| `stall_q` inverted as the condition of the `combine_tag_q` hold | the same stall cause 2 tag logic |

Other weaknesses found so far:
- With the kit's four-state SRAM models, beats sent before any descriptor is
  written leave `eq_i` and `eq_q` unknown in simulation, because the unknown
  shift reaches the Booth recoding of the lanes. The result is zero leakage in
  silicon. The four-state check therefore writes a descriptor first, and its
  run with a beat held from time 0 skips the data check of that beat.
- The four-state check misses a lost reset on a register that settles from
  known inputs during the reset cycles (run record *Four-state reset check*).
- An RTL that froze the group former's open group under the stall passes every
  testbench run. A repeated index then joins the group under a stall, but
  output values do not depend on grouping, and the window and `stall_q` are
  not seen at the ports.
- Stall cause 2 never changes an output, because lane results are selected by
  the index of the FIFO head. It is kept because the specification's global
  stall names it.
- The scan flush simulation has no delays, so it says nothing about hold in
  shift, which the sign-off timing of the shift mode covers. It compares chain
  lengths and the flop count with the chain list, not the order of the flops.
- The clock tree check reads one extracted SPEF for both corners, because the
  kit has one set of RC rules.
- The early views are derived, not characterized. Each clock-to-output
  table of the timing view moves by the output's measured spread from its
  latest to its earliest change, which holds because both changes leave
  through the same output driver. write_views.tcl stops if the latest change
  differs from the table by more than 1 ps (run record *Output spread*).
- Five outputs (`eq_valid`, `fft_ready`, `map_ready`, `tim_ready` and
  `ring_out_valid`) still pass through a reset gate after their port
  register, so their earliest and latest changes differ by up to 310.9 ps at
  SS (flow run 23). The early views carry that spread, and the RTL was left
  as it is.
- The spare check judges a spare cell by its name, master, place and ties.
  A late fix must give it the list of the spares that it used
  (`SPARE_USED`, release 1.2's eco/saturated_spares.txt); without the list it
  fails on each of them, as it did on release 1.2 with 34 problems. The
  check traces a spare flop's clock through any single-input cell.
- The ECO stage repairs on the flow's own extraction, not on the sign-off's
  figures, and only where a corner's slack is below 0 ps. Its repair has no
  parasitics for the nets that it edits, and its route step also moves the
  wires of the neighbours that it frees: forced to repair hold to 10 ps on
  run 21's database, it ended at +2.08 ps on an SRAM input (run 22). On the
  release runs 23 and 26 it made no edit, so its route step has run on run
  21's database only (run 22), and never inside a whole `make signoff`.
  The change's route step of release 1.2, through eco/route.tcl, ran
  inside `make signoff` on runs 39 to 41.
- Every figure that involves an SRAM path rests on the typical-only SRAM
  views and is an estimate.
- Release 1.2's routing: the flow's ECO route step holds the other nets as
  special wiring copied without the router's patches (23 markers on run 28),
  which eco/route.tcl now adds. The router still missed two corner spacing
  faults against held wiring on run 37, and the clean-up rounds that fix
  them name their nets by hand from sign-off's report, so a rebuild that
  routes differently (another thread count or tool version) can need other
  rounds. Inside `make signoff` on runs 39, 40 and 41 (7 threads, the same
  tools) the router's counts equalled run 37's in every round. Its result written after its own extraction also lost every patch
  and five wires of the GDS (run 27), so the change takes the database from
  before that extraction.
- The patched bench chains cases in one run. Chained without lining both
  clocks up with their phase at time 0, a second case met "ring command 0
  taken while the ring domain sees the core reset", so the bench starts each
  later case where both clocks repeat that phase (every 8,890 ns). Whether
  the bench or the RTL is at fault there was not analysed.
- The change's bench case `saturated` pins the cycle of a clearing write
  against a saturated pop by a calibrated release delay of the equalizer
  (2 cycles). A change of the command path's latency makes its two timed
  trials fail, and the delay must then be calibrated again.
- The view writer gives an input with setup checks against both clocks
  (`ring_rst_n`) its two timing groups in either order from one run to the
  next, which failed the change's rebuilt check on run 32 against run 28's
  views, whose figures were equal. The change's views are sorted by
  eco/sort_timing.py. Release 1.1's views are left as its flow writes them,
  so a later rebuild of release 1.1 can fail its rebuilt check the same way.
- The change's routing moved the wires of nets within 1 um of the used
  spares, clock leaves among them: the core_clk insertion at SS read
  326.9 ps on runs 28 and 37 against 327.2 ps on run 26.
- The worst setup path at SS in flow run 26, from `fft_index[0]` to
  `u_group.setup_group[2]` (+8.5 ps), carries five hold buffers (`hold3040`,
  `hold3975`, `hold3041`, `hold3950` and `hold3454`) with 178.5 ps of its
  1,102.0 ps arrival (runs/run26_paths.txt). They come from the clock tree
  stage's hold repair at the input. The FFT inputs' minimum input delay is 0
  at the mean clock arrival (constraints/alic_func.sdc, and *Integration*,
  section Port timing), while the port registers capture on their own late
  clock with derate, uncertainty and the 15 ps repair margin. A
  single-corner OpenROAD run at FF on run 26's database, not the sign-off,
  put the input register `u_group.input_register.g_chunk[2].bits[32]`
  45.8 ps after its reference, held at +30.3 ps by the chain. That run
  picked another reference register than the sign-off, so both figures are
  approximate. A faster speed grade would look here first.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| rtl/ | SystemVerilog, one module per file |
| model/ | reference model, its command line and the case generator |
| tb/, tests/cases/ | testbench and its generated vectors |
| tests/four_state/ | four-state reset check (Icarus) |
| tests/scan_flush/ | scan flush simulation of the gate netlist (Icarus) |
| constraints/ | SDC of the func and shift modes, and the flow's copy of func with scan_en free |
| flow/ | flow settings, floorplan, spare cells, power grid, scan swap and stitching, clock trunk, ECO, views and the project's checks |
| flow/integration/ | top-level check of the hand-off views |
| views/ | committed LEF, timing, early and constraint views of the release, written by `make views` |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | table of flow runs, the records of runs that decided something, pictures and sign-off figures |
