# Istres-ALIC

Istres-ALIC is the adjacent leakage interference canceller of a DOCSIS 4.0
full-duplex cable modem. It computes, for every downstream subcarrier after
the 4K FFT, the leakage of the modem's own upstream OFDMA transmission from
the known transmit points (a 32-tap complex sum over the two upstream symbols
that overlap the FFT window), and subtracts it before the equalizer. The
block `alic` is hardened flat on ASAP7 at 1.125 GHz (889 ps) with six SRAM
macros, eight multiply-accumulate lanes, a global stall and a control ring
node on its own 100 MHz clock.

Release 1.3 is a new layout. Its RTL contains release 1.2's sticky status
bit `STATUS.SATURATED` and mends three faults of release 1.2: a new ring
command equal to a retried one could be taken in its place, a mapper four
or more symbols behind the timing unit's schedule had its symbols taken as
later ones, and an asynchronously asserted core reset could be sampled two
ways by the ring node (section Release 1.3). Release 1.3 is signed off:
its release run, flow run 44, gave SIGNOFF PASS from one `make signoff` on a
clean checkout, with every project check passing.

![Routed alic, flow run 43, whose layout the release run 44 rebuilt](runs/final.png)

The picture shows the routed block of flow run 43: the descriptor SRAM at the
west edge, the two kernel SRAMs stacked and the three transmit buffers side
by side in the west half, with their pins facing east, and the logic in the
east half. Blue, red and green are the signal wires on M5, M6 and M7.
runs/placed_units.png shows the placed cells of release 1.1's flow run 26
coloured by unit, with the spare-cell clusters framed in black, the port
sides and the clock trunk. The floorplan and the spare-cell plan are the
same in release 1.3.

## Releases

Each release is named by the commit from which its release run was built.
The run records follow in later commits.

| Release | Commit | Run | Verdict | What changed |
|---|---|---|---|---|
| 1.0 candidate | 17f5bf32dce3ec9a8191215cf3fd349d89c66fb6 | flow run 21 | SIGNOFF PASS (27 checks), but its final stage, sign-off and views were run by hand past a failing ECO stage, and the integration check failed at SS | first signed-off layout |
| 1.0 | 5fa71e442dd0246d4b99b443d1afd58db875b2d0 (flow and design files as at 2a3cb0138ffef1b72e6f1f0ce92a90f9ff197f1a) | flow run 23, one `make signoff` from a clean checkout of 2a3cb01 | SIGNOFF PASS (28 checks), every project check and the integration check passed | FFT port registers held beside their pins, ECO route step |
| 1.1 | b510c049797b2140242b973c0b2237663711497e | flow run 26, one `make signoff` from a clean checkout of b510c04 | SIGNOFF PASS | spare cells, early timing views for hold, views committed under views/ and compared by the rebuilt check, bench run `rate` |
| 1.2 | fe96dd3284e318cf037ed26b779c1e4e948297f3 | flow run 41, one `make signoff` from a clean checkout of fe96dd3 | SIGNOFF PASS for release 1.1 (29 checks) and for the change (signoff/alic_saturated.toml at that commit, now eco/alic_saturated.toml, 30 checks, lock, frozen and rebuilt among them), every project check passed on both | `STATUS.SATURATED`, a metal-only change on release 1.1's routed database with 12 spare cells (eco/) |
| 1.3 | 12862316474dbc3c1a5a353e90617f8e0c8d51d3 | flow run 44, one `make signoff` from a clean checkout of 1286231 | SIGNOFF PASS (29 checks, lock and rebuilt among them), every project check and the integration check passed | a new layout with `STATUS.SATURATED` in the RTL and three mends: retry order, mapper lag, reset sampling |

Releases 1.0, 1.1 and 1.2 stay buildable from their commits. Their figures
are in runs/runs.rst and in the README of each commit (release 1.2's in the
README of commit a7b9d96).

## Targets and results

Release 1.3 is signed off. One `make signoff SIGNOFF_FLAGS="--record -j 7"`
from a clean checkout of commit 1286231 with an empty build/ (flow run 44,
the release run of release 1.3, 68 minutes) rebuilt it from synthesis
through the ECO stage, the GDS and the views, and gave **SIGNOFF PASS** (29
checks passed, lock and rebuilt among them; frozen, antenna, levels, faults
and record not applicable, the record because the run wrote
runs/signoff.csv). The rebuilt check found the seven committed views, which
run 43 wrote, equal to the ones just built. The project's own checks and the
integration check passed in the same command, which ended with exit status
0. Run 44 repeated run 43 exactly: the router's counts in every round, the
ECO stage's edit, and every sign-off and project figure. The figures below
are from run 43 and equal run 44's (runs/run44_signoff.txt, worst paths in
runs/run44_paths.txt). Run 43's own sign-off had failed only rebuilt, on
release 1.1's views, and record, on the wire length 2.6% under release
1.1's recorded figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup at SS (889 ps), functional mode | 0 | +16.9 ps, TNS 0 (`fft_index[8]` to `u_group.setup_group[7]`); +167.6 ps at TT, +240.3 ps at FF | sign-off, run 43 |
| Hold at SS, TT and FF, both modes | 0 | +31.2 ps at SS, +20.4 ps at TT, +10.2 ps at FF, the same in both modes | sign-off, run 43 |
| Shift mode (5 ns) setup | 0 | +545.9 ps at SS | sign-off, run 43 |
| No logic path from an input port to an output port | none | none | `make layout-check`, run 43 |
| Stall tree and tap broadcast setup at SS, no exception (exit criterion 3) | 0 | stall +181.9 ps, broadcast +156.7 ps, no exception on either | `make stall-broadcast`, run 43 |
| Throughput, 3,840 subcarriers | at most 15,360 cycles | 15,342 cycles | bench `workload`, run 43 |
| Latency, input to output | at most 44 cycles | 42 cycles | bench `workload`, `gaps`, run 43 |
| Mapper rate | 1,920 points in each 20 us symbol | every symbol taken by cycle 21,091 of 22,497 | bench `rate`, run 43 |
| Lanes | 6 to 12 | 8 | bench `workload` |
| Random stalls on every interface | output identical to the unstalled run | identical | bench `stalls` (two seeds) |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off, run 43 |
| Line and branch coverage | 90% | 100%, 100% | sign-off, run 43 |
| Cells | planned 50,000 placed | 38,146 synthesized, 43,576 logic cells placed (spares and their ties among them), 36,153 in the sign-off's count, 6,139 scan flops of which 37 spares, and 8 synchronizer flops | sign-off and `make layout-check`, run 43 |
| Spare cells | about 1% of the logic cells, in clusters, one within about 20 um of each unit | 387 spare cells in 35 clusters, 1.01% of the logic cells at global placement, every unit's register centroid within 12.0 um of a cluster | spares stage and `make spare-check`, run 43 |
| Die (locked outline) | at most 22,588 um2, 2:1, 53% starting utilization | 212.544 x 106.272 um (22,587.5 um2), 52.7% starting, 57.3% placed of cells and macros without fill, taps (0.58%) and spares (0.26%) | sign-off and `make layout-check`, run 43 |
| SLVT share of cells | at most 35% | 16.8% | `make layout-check`, run 43 |
| Clock insertion delay, core_clk | at most 350 ps | 320.2 ps at SS, 216.1 ps at FF | `make clock-tree`, run 43 |
| Clock skew, core_clk | at most 80 ps | 60.4 ps at SS, 47.5 ps at FF (derated spread 102.7 and 74.1 ps) | `make clock-tree`, run 43 |
| Clock insertion delay and skew, ring_clk | 350 ps, 80 ps | 158.2 ps and 26.1 ps at SS, 93.9 ps and 21.1 ps at FF | `make clock-tree`, run 43 |
| Port register skew | 5% of the period (44.45 ps) | 22.2 ps at SS, 20.1 ps at TT, 18.8 ps at FF, 0 of 235 port registers over | sign-off, run 43 |
| Clock slew at TT | 60 ps | 39.5 ps | sign-off, run 43 |
| Slew and capacitance | 320 ps, 23.04 fF (Liberty) | 256.1 ps, 11.4 fF | sign-off, run 43 |
| Power at the workload | none stated | 51.2 mW at TT | sign-off, run 43 |
| Static IR drop per rail | at most 3% | 0.89% VDD (6.2 mV), 1.08% VSS (7.6 mV) | sign-off, run 43 |
| Routing | no marker | 0 markers | sign-off, run 43 |
| DRC, LVS | clean | clean | sign-off, run 43 |
| Scan chains | 8, flushed | 8 chains (804 or 805 flops on clk, 506 on ring_clk, the 37 spare flops among them), all pass | `make scan-flush`, run 43 |
| Hand-off views against the block's own timing | within 45 ps on 17 ports, and hold at every output | named ports within 38.3 ps at SS and 18.5 ps at FF, hold at all 110 outputs within 22.4 ps at SS and 8.0 ps at FF | `make integration-check`, run 43 |
| Committed views equal the rebuilt ones | LEF, timing, early and constraint views | 7 of 7 equal | sign-off, run 44 |

## Status

Closed (SIGNOFF PASS of release 1.3 on run 44, from one `make signoff`):
- the specification (doc/), the reference model, the full-size RTL, the
  self-checking testbench with its twelve runs, mutants and coverage (in CI);
- the registered `fft_ready` (design review R3-1 to R3-5), the clock trunk
  and gate-level tree, the buffered scan ports, the frozen outline, the gap
  between the stacked kernel SRAMs, the repair margins and the FFT port
  region at the west edge;
- the spare cells: a flow stage of their own after global placement,
  clusters on a grid, in the SRAM pin channels and at every unit, with the
  logic spares tied and dont_touch and the spare flops on the clock tree and
  in the scan chains (*Specification*, section Spare cells; *Integration*,
  section Late fixes), and the spare check;
- the early timing views, which carry each output's earliest change for
  hold at the chip, and the integration check of hold at every output;
- the committed views under views/, compared with every rebuild, with the
  Liberty timing groups sorted by `make views` (flow/sort_timing.py);
- the ECO stage (edit and route steps), which on run 43 repaired one slew
  miss under its margin with one buffer and routed 96 nets with every other
  net held, its patches included;
- for release 1.3: `STATUS.SATURATED` in the RTL, the three mends with their
  tests (bench cases `retry_order` and `mapper_lag`, the ring race
  simulation), and the documents' rules for the retry, the mapper lag, the
  resets and twelve behaviours that they had left open.

Open: nothing on the pending list, which is empty. The weaknesses below
stand.

RTL freeze was declared at the RTL of commit f4ff27e. Six changes were made
since, each with its reason in *Specification* and *Design review*: two
before release 1.1, `STATUS.SATURATED` for release 1.2, and the three mends
of release 1.3. The CI (`.ci/run`, which runs `make test`) passed from a clean clone with
an empty HOME at release 1.3's commit 1286231 (553 seconds, exit status 0).
It does not run the back end.

## Hand-off views

The LEF, the four Liberty views and both constraint files are committed
under views/. They are written by `make views` (flow/write_views.sh,
flow/write_views.tcl, flow/write_views_mode.tcl and flow/sort_timing.py)
from the routed database of flow run 43, each corner's timing view in an
OpenROAD session of its own, and every whole sign-off compares them with the
views that it has just rebuilt (the rebuilt check, with the Liberty figures
allowed 1% or 0.5 ps). views/saturated/ holds release 1.2's views of the
change, which its configuration compares at commit fe96dd3. The layout, the
netlist and the parasitics are not committed, since the project keeps no
GDS, netlist or SPEF. `make views` rebuilds them into build/views from the
routed database, and `make signoff` does so from a clean checkout.

| View | File | Size (bytes), run 43 |
|---|---|---|
| Layout, routed and filled, SRAMs as empty cells | alic.gds (build/views) | 55,027,740 |
| Abstract | views/alic.lef | 42,971 |
| Timing views at SS and FF, latest change of each output | views/alic_slow.lib, views/alic_fast.lib | 213,829 and 213,372 |
| Early views at SS and FF, earliest change of each output | views/alic_slow_early.lib, views/alic_fast_early.lib | 213,835 and 213,378 |
| Netlist with scan and spare cells | alic.v (build/views) | 5,407,536 |
| Parasitics at SS and FF | alic_slow.spef, alic_fast.spef (build/views) | 57,568,459 each |
| Constraints, functional and shift modes | views/alic_func.sdc, views/alic_shift.sdc | 250,771 and 248,268 |
| Reference model | model/ | |

*Integration* describes how to place, clock, reset, test and power the block
with these views, how to read the timing and early views, and how to make a
late fix with the spare cells.

## Release 1.3

Release 1.3 is built from its RTL like any full layout: `make` runs every
stage from synthesis, and signoff/alic.toml judges the result. Its RTL
differs from release 1.2's function in three mends, each with a test that
failed on the RTL before the mend and passes on release 1.3 (run record
*Retry order, mapper lag and reset sampling*, runs/ring_and_lag_faults.rst):

| Fault | Mend | Test |
|---|---|---|
| A new ring command equal to the first retried one was taken in its place, so commands executed out of program order | The first retried command comes back with bit 46 (first) set, the controller resends retried words as they came back, and the node takes only that word while a retry is pending (*Interface*, section Retry) | bench case `retry_order`, chained onto run `ring`, with a core reset and with a full command FIFO |
| Four released upstream symbols that the mapper had not started wrapped the 2-bit count, so symbol 0 was kept in place of symbol 4 | The count is 3 bits wide, and the mapper may be up to seven symbols behind the timing unit's schedule (*Interface*, section Timing word) | bench case `mapper_lag`, chained onto run `bursts`, lags four to seven |
| The core reset reached the ring node's decisions without a register, so one reset edge could set `held_valid` while the kept word's clock gate missed it | The node, the FIFO flags and the core registers decide from end resets registered on their own clock (*Specification*, section Resets) | `make ring-race` (tests/ring_race), 79 trials with unequal enable and data delays |

One consequence is seen at the ring: a command that the node takes in the
ring cycle in which a core reset asserts is discarded with the FIFO
contents, without a response (*Interface*, section Resets).

Release 1.3 is a new layout, not a change of the metal and via layers, so the
spare cells were not used and stay in the layout for later fixes. The ECO
stage's route step was used inside a whole build for the first time on run
42. It wrote its result after its own extraction, which drops the router's
patch rectangles (as it did on release 1.2's run 27), so run 43 reads
parasitics extracted in a session of their own and writes the result before
the extraction.

## Release 1.2

Release 1.2 added `STATUS.SATURATED` as a change of the metal and via layers
of release 1.1 with twelve spare cells. Its patch (eco/saturated.patch), its
netlist edit, routing and clean-up scripts, its spare list and base-layer
hash stay in eco/, with its sign-off configuration, now
eco/alic_saturated.toml, and its committed views in views/saturated/. They
are outside the build and CI and run at commit fe96dd3, where `make signoff`
builds release 1.1 and the change side by side. runs/eco_saturated.rst
records the change, and runs/runs.rst its runs 27 to 41.

## Using it

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, Icarus
Verilog, KLayout and Python 3 with PyYAML.

    make test            # CI: model, cases, bench, mutants, coverage, four-state check,
                         # ring race simulation, flow to global placement, early sign-off,
                         # floorplan check
    make function        # bench, mutants and coverage only
    make ring-race       # ring node decisions against a reset inside a clock gate's setup window
    make final           # flow to the routed, repaired, filled and streamed block
    make signoff         # the flow, the whole sign-off, the project's own checks and the views
    make views           # hand-off views in build/views and the integration check
    make stall-broadcast # stall tree and tap broadcast at SS, with no exception on them
    make spare-check     # every planned spare cell in the routed database and the netlist

`build/` holds every result and can be a link to a cache folder. Flow stages
rerun when the content of their inputs changes (flow/run_stage.py keeps a
hash of each stage's RTL, constraints, settings and scripts). The stages are
synth, floorplan, global-place, spares (the spare-cell clusters, fixed and
tied, *Specification*, section Spare cells), place, scan (chain stitching),
cts (trunk and tree), grt, route, eco (repairs on the routed block's
parasitics, extracted in a session of their own, then routing of the touched
nets and their neighbours, with the rest held) and final (density fill, extraction, reports and GDS).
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

| Check | Script | Result on run 43 |
|---|---|---|
| Scan flush through all eight chains at the 5 ns shift clock, with the spare flops counted against the chain list | tests/scan_flush/run.sh | pass, 8 of 8 chains, 6,139 scan flops of which 37 spares |
| Insertion delay and skew at SS and FF over every register and SRAM clock pin | flow/check_clock_tree.tcl | pass |
| Outline, utilization (placed cells and macros, with taps and spares apart and fill left out), macros, pin sides and layers, signal layers, SLVT share, chains | flow/check_floorplan.py | pass, placed utilization 57.3% of cells and macros, taps 0.58%, spares 0.26% |
| Constraints of both modes with a clean check_setup, and no logic path from an input port to an output port | flow/check_constraints.tcl | pass |
| No control output unknown after reset (four-state, Icarus), also with a beat held from time 0 | tests/four_state/run.sh | pass, 2 runs |
| Ring node decisions against `rst_n` falling 0 to 60 ps before a ring edge, with a clock gate model whose enable reaches its latch 20 ps after data reaches a flop: program order, no livelock, every word leaving the node whole | tests/ring_race/run.sh | pass, 79 of 79 trials |
| Stall tree and tap broadcast at SS with no exception on them | flow/check_stall_broadcast.tcl | pass, stall +181.9 ps, broadcast +156.7 ps |
| Hand-off views in a generated top: arcs, pins, endpoints, 17 ports against the block, and hold at all 110 outputs against the block's earliest change | flow/integration/run.sh | pass, named ports within 38.3 ps at SS and 18.5 ps at FF, hold at the outputs within 22.4 and 8.0 ps (failed on run 21 at SS: 72.2 ps on `fft_i[3]`) |
| Every planned spare cell in the routed database and the hand-off netlist, with its master, place, orientation and ties, and every spare flop stitched | flow/check_spares.py | pass, 387 of 387 |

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
routed database with `spare_17_nand2` removed and on a netlist without it,
and the ring race simulation on the RTL before release 1.3's mend (79 of 79
trials, and 10 of 38 command trials, at 2 to 20 ps, with a copy that resends
under the old rule; run record *Retry order, mapper lag and reset
sampling*).

Release 1.2's change added a spare check mode with the list of the spares
that a change used (`SPARE_USED`) and a hash of the base layers
(eco/base_layers.py). Both were seen to fail on broken inputs then, and the
README of commit a7b9d96 gives those runs. The bench case `saturated`,
chained onto the run `errors`, checks `STATUS.SATURATED`, and every run
checks bit 4 at each `STATUS` read against the model.

The testbench (tb/alic_tb.sv) is self-checking against vectors that the
reference model (model/) writes into tests/cases/. Its twelve runs and what
each covers are listed in *Design review*. Three cases are chained onto
other runs, because the sign-off allows twelve: `saturated` onto `errors`,
`retry_order` onto `ring` and `mapper_lag` onto `bursts`. Release 1.1 gained
two checks of what the specification requires: in every run, a ring command sent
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
  figures: slew and capacitance under a 5% margin always, and timing only
  where a corner's slack is below 0 ps. Its repair has no parasitics for
  the nets that it edits, and its route step also moves the wires of the
  neighbours that it frees: forced to repair hold to 10 ps on run 21's
  database, it ended at +2.08 ps on an SRAM input (run 22). On run 43 it
  added one buffer for a slew miss under the margin and routed 96 nets.
- Every figure that involves an SRAM path rests on the typical-only SRAM
  views and is an estimate.
- The bench chains cases in one run. Chained without lining both
  clocks up with their phase at time 0, a second case met "ring command 0
  taken while the ring domain sees the core reset", so the bench starts each
  later case where both clocks repeat that phase (every 8,890 ns). Whether
  the bench or the RTL is at fault there was not analysed.
- The bench case `saturated` pins the cycle of a clearing write
  against a saturated pop by a calibrated release delay of the equalizer
  (2 cycles). A change of the command path's latency makes its two timed
  trials fail, and the delay must then be calibrated again.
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
  approximate. A faster speed grade would look here first. On run 43 the
  worst setup path at SS starts at the same port group, from `fft_index[8]`
  to `u_group.setup_group[7]` (+16.9 ps).
- The ring race simulation models a clock gate's extra enable setup by one
  transport delay on every gate's enable. It does not model two plain flops
  that see a raw reset term differently, and no timing simulation of the
  netlist was run. That no decision flop sees a raw term was found by
  reading the RTL (run record *Retry order, mapper lag and reset sampling*).
- The mapper may run at most seven symbols behind the timing unit's
  schedule (*Interface*, section Timing word). Beyond that the count of
  released symbols wraps, and a symbol is again taken as a later one. The
  block does not flag it.
- A command that the node takes in the ring cycle in which a core reset
  asserts gets no response. The ring controller must treat it like the
  commands that the reset discards from the command FIFO.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| rtl/ | SystemVerilog, one module per file |
| model/ | reference model, its command line and the case generator |
| tb/, tests/cases/ | testbench and its generated vectors |
| tests/four_state/ | four-state reset check (Icarus) |
| tests/scan_flush/ | scan flush simulation of the gate netlist (Icarus) |
| tests/ring_race/ | ring node decisions against a reset within a clock gate's setup window (Icarus) |
| constraints/ | SDC of the func and shift modes, and the flow's copy of func with scan_en free |
| flow/ | flow settings, floorplan, spare cells, power grid, scan swap and stitching, clock trunk, ECO, views and the project's checks |
| flow/integration/ | top-level check of the hand-off views |
| views/ | committed LEF, timing, early and constraint views of the release, written by `make views`; views/saturated/ holds release 1.2's |
| eco/ | release 1.2's metal-only change and its sign-off configuration, outside the build and CI, run at commit fe96dd3 |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | table of flow runs, the records of runs that decided something, pictures and sign-off figures |
