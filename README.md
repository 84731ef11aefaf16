# Istres-ALIC

Istres-ALIC is the adjacent leakage interference canceller of a DOCSIS 4.0
full-duplex cable modem. It computes, for every downstream subcarrier after
the 4K FFT, the leakage of the modem's own upstream OFDMA transmission from
the known transmit points (a 32-tap complex sum over the two upstream symbols
that overlap the FFT window), and subtracts it before the equalizer. The
block `alic` is hardened flat on ASAP7 at 1.125 GHz (889 ps) with six SRAM
macros, eight multiply-accumulate lanes, a global stall and a control ring
node on its own 100 MHz clock.

![Routed alic, flow run 23, the release run](runs/final.png)

The picture shows the routed block of flow run 23, the release run: the
descriptor SRAM at the west edge, the two kernel SRAMs stacked and the three
transmit buffers side by side in the west half, with their pins facing east,
and the logic in the east half. Blue, red and green are the signal wires on
M5, M6 and M7. runs/placed_units.png shows the placed cells of the same run
coloured by unit, the port sides and the clock trunk.

## Targets and results

The block is signed off. One `make signoff SIGNOFF_FLAGS="--record -j 7"`
from a clean checkout of commit 2a3cb01 with an empty build/ (flow run 23,
the release run) rebuilt it from synthesis through routing, the ECO stage and
the GDS, and gave **SIGNOFF PASS** (28 checks passed, the lock check among
them; frozen, antenna, rebuilt, levels, faults and record not applicable).
The project's own checks and the hand-off views with their integration check
passed in the same command, which ended with exit status 0 after 108
minutes. Every figure below is from run 23 unless the Run column says
otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup at SS (889 ps), functional mode | 0 | +14.7 ps, TNS 0 (`u_frame.step[1]` to `u_transmit.tx0.ram/addr_in[4]`); +138.8 ps at TT, +185.1 ps at FF | sign-off, run 23 |
| Hold at SS, TT and FF, both modes | 0 | +27.3 ps at SS, +17.8 ps at TT, +9.2 ps at FF, the same in both modes | sign-off, run 23 |
| Shift mode (5 ns) setup | 0 | +593.5 ps at SS | sign-off, run 23 |
| No logic path from an input port to an output port | none | none (13 to `fft_ready` at the RTL freeze) | `make layout-check`, run 23 |
| Stall tree and tap broadcast setup at SS, no exception (exit criterion 3) | 0 | stall +132.8 ps, broadcast +148.9 ps, no exception on either | `make stall-broadcast`, run 23 |
| Throughput, 3,840 subcarriers | at most 15,360 cycles | 15,342 cycles | bench `workload`, run 23 |
| Latency, input to output | at most 44 cycles | 42 cycles | bench `workload`, `gaps`, run 23 |
| Lanes | 6 to 12 | 8 | bench `workload` |
| Random stalls on every interface | output identical to the unstalled run | identical | bench `stalls` (two seeds) |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off, run 23 |
| Line and branch coverage | 90% | 100%, 100% | sign-off, run 23 |
| Cells | planned 50,000 placed | 38,847 synthesized, 43,801 placed (36,854 logic), 6,152 registers | sign-off, run 23 |
| Die (locked outline) | at most 22,588 um2, 2:1, 53% starting utilization | 212.544 x 106.272 um (22,587.5 um2), 53.0% starting, 58.2% placed | sign-off and `make layout-check`, run 23 |
| SLVT share of cells | at most 35% | 17.4% | `make layout-check`, run 23 |
| Clock insertion delay, core_clk | at most 350 ps | 304.8 ps at SS, 200.9 ps at FF | `make clock-tree`, run 23 |
| Clock skew, core_clk | at most 80 ps | 53.4 ps at SS, 40.8 ps at FF (derated spread 93.4 and 65.4 ps) | `make clock-tree`, run 23 |
| Clock insertion delay and skew, ring_clk | 350 ps, 80 ps | 156.7 ps and 26.0 ps at SS, 93.6 ps and 20.8 ps at FF | `make clock-tree`, run 23 |
| Port register skew | 5% of the period (44.45 ps) | 14.8 ps at FF, 13.6 ps at SS, 0 of 234 port registers over | sign-off, run 23 |
| Clock slew at TT | 60 ps | 42.2 ps | sign-off, run 23 |
| Slew and capacitance | 320 ps, 23.04 fF (Liberty) | 254.6 ps, 11.3 fF | sign-off, run 23 |
| Power at the workload | none stated | 51.2 mW at TT, of which 36.0 mW in the SRAMs and 2.9 mW in the clock | sign-off, run 23 |
| Static IR drop per rail | at most 3% | 0.92% VDD (6.5 mV), 0.86% VSS | sign-off, run 23 |
| Routing | no marker | 0 markers | sign-off, run 23 |
| DRC, LVS | clean | clean (25,440 markers of 16 rules that stock blocks break are not judged) | sign-off, run 23 |
| Scan chains | 8, flushed | 8 chains (799 or 800 flops on clk, 549 on ring_clk), all pass | `make scan-flush`, run 23 |
| Hand-off views against the block's own timing | within 45 ps on 17 ports | 37.0 ps at SS, 17.7 ps at FF | `make integration-check`, run 23 |

## Status

Closed (SIGNOFF PASS on run 23, from one `make signoff`):
- the specification (doc/), the reference model, the full-size RTL, the
  self-checking testbench with its eleven runs, mutants and coverage (in CI);
- the registered `fft_ready` (design review R3-1 to R3-5), the clock trunk
  and gate-level tree, the buffered scan ports, the frozen outline, the gap
  between the stacked kernel SRAMs and the repair margins;
- the FFT port registers held beside their pins (an inclusive region at the
  west edge, *Specification*, section Floorplan and clocking), which closed
  the integration check's miss of run 21 at SS;
- the ECO stage: an edit step and a route step that routes the edits with
  their neighbours and holds the rest of the die, proved on run 21's routed
  database with 2 and 24 new cells (run 22). On run 23 it had nothing to
  repair;
- every sign-off check, and the project's clock-tree, scan flush, layout,
  four-state, stall and broadcast, and integration checks;
- the hand-off views of run 23 (Release 1.0).

Open: nothing is on the pending list (`signoff/pending` is empty). The
weaknesses below stand.

RTL freeze is declared at the RTL of commit f4ff27e. Two changes were made
since, each with its reason in *Specification* and *Design review*. The CI
(`.ci/run`, which runs `make test`) passed from a clean clone with an empty
HOME at commit 8a05224, whose flow and design files are those of 2a3cb01. It
does not run the back end.

## Release 1.0

Release 1.0 is tagged `v1.0`. It contains the RTL, the testbench and model,
the constraints, the flow and its checks, the sign-off configuration and
the run records of this repository, and the hand-off views below, which
`make views` rebuilds into build/views. The tag first stood at commit
17f5bf3 (flow run 21), whose final stage, sign-off and views had been run by
hand past a failing ECO stage, and whose integration check failed at SS. It
was moved to the commit that records run 23; 17f5bf3 keeps the tag
`v1.0-rc1`.

| | |
|---|---|
| Flow commit | 2a3cb01 (clean checkout, empty build/, one `make signoff SIGNOFF_FLAGS="--record -j 7"`) |
| Run | flow run 23 (runs/runs.rst, excerpt in runs/run23_signoff.txt), figures in runs/signoff.csv |
| Verdict | SIGNOFF PASS, and every project check and the integration check passed |
| Not met | nothing on the pending list |

| View | File | Size (bytes) |
|---|---|---|
| Layout, routed and filled, SRAMs as empty cells | alic.gds | 55,617,912 |
| Abstract | alic.lef | 42,909 |
| Timing view at SS | alic_slow.lib | 213,650 |
| Timing view at FF | alic_fast.lib | 213,170 |
| Netlist with scan | alic.v | 5,436,377 |
| Parasitics at SS and FF | alic_slow.spef, alic_fast.spef | 58,134,786 each |
| Constraints, functional and shift modes | alic_func.sdc, alic_shift.sdc | 252,467 and 242,859 |
| Reference model | model/ | |

*Integration* describes how to place, clock, reset, test and power the block
with these views.

## Using it

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, Icarus
Verilog, KLayout and Python 3 with PyYAML.

    make test            # CI: model, cases, bench, mutants, coverage, four-state check,
                         # flow to global placement, early sign-off, floorplan check
    make function        # bench, mutants and coverage only
    make final           # flow to the routed, repaired, filled and streamed block
    make signoff         # the flow, the whole sign-off, the project's own checks and the views
    make views           # hand-off views in build/views and the integration check
    make stall-broadcast # stall tree and tap broadcast at SS, with no exception on them

`build/` holds every result and can be a link to a cache folder. Flow stages
rerun when the content of their inputs changes (flow/run_stage.py keeps a
hash of each stage's RTL, constraints, settings and scripts). The stages are
synth, floorplan, global-place, place, scan (chain stitching), cts (trunk and
tree), grt, route, eco (repairs on the extracted routed block, then routing of
the touched nets and their neighbours, with the rest held) and final (density fill, extraction, reports and GDS).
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

| Check | Script | Result on run 23 |
|---|---|---|
| Scan flush through all eight chains at the 5 ns shift clock | tests/scan_flush/run.sh | pass, 8 of 8 chains (on run 21 it first stopped on a missing model of ICGx5, added in 0cf797b) |
| Insertion delay and skew at SS and FF over every register and SRAM clock pin | flow/check_clock_tree.tcl | pass |
| Outline, utilization, macros, pin sides and layers, signal layers, SLVT share, chains | flow/check_floorplan.py | pass |
| Constraints of both modes with a clean check_setup, and no logic path from an input port to an output port | flow/check_constraints.tcl | pass |
| No control output unknown after reset (four-state, Icarus), also with a beat held from time 0 | tests/four_state/run.sh | pass |
| Stall tree and tap broadcast at SS with no exception on them | flow/check_stall_broadcast.tcl | pass |
| Hand-off views in a generated top: arcs, pins, endpoints and 17 ports against the block | flow/integration/run.sh | pass, 37.0 ps at SS and 17.7 ps at FF at most (failed on run 21 at SS: 72.2 ps on `fft_i[3]`) |

Each of these checks was seen to fail once on a broken input: the scan flush
on a netlist with two SI connections of chain 3 swapped, the clock tree check
on run 16's clock tree (insertion and skew over the limits), on a database
without a tree and on one with an SRAM clock pin cut, the layout check on a
wrong outline, on an SLVT-heavy copy, a copy with an M8 signal wire, broken
chain lists and run 16's abutted kernel SRAMs, the constraint check on run
16's placed database (13 logic paths from `fft_index` and `fft_sos` to
`fft_ready`), the four-state check as described in the run record *Four-state
reset check* and on a ready register without reset, the stall and broadcast
check with a 600 ps clock and an added false path, and the integration check
on a Liberty without `eq_valid`.

The testbench (tb/alic_tb.sv) is self-checking against vectors that the
reference model (model/) writes into tests/cases/. Its runs and what each
covers are listed in *Design review*. Four mutants survive in the sign-off
run, within the bar:

| Mutant | Why no test catches it |
|---|---|
| `open_tag[0]` stuck at 0 in the stall unit's bank compare | cause 2 of the stall is only high while no frame runs, so no output changes |
| `next_tag_q[1]` stuck at 1 | the same stall cause 2 tag logic |
| `fill_q[26]` stuck at 1 in the packer's clean test | only `map_ready` timing moves, which the interface leaves free |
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
- Each output of the timing views has one clock-to-output table, from its
  latest path. On flow run 16 the earliest change came up to 225 ps sooner at
  SS than the view shows, so hold at the chip on the block's outputs needs
  flat timing or that allowance (*Integration*, section Hand-off views).
- The ECO stage repairs on the flow's own extraction, not on the sign-off's
  figures, and only where a corner's slack is below 0 ps. Its repair has no
  parasitics for the nets that it edits, and its route step also moves the
  wires of the neighbours that it frees: forced to repair hold to 10 ps on
  run 21's database, it ended at +2.08 ps on an SRAM input (run 22). On the
  release run it made no edit, so the route step of commit 2a3cb01 has run on
  run 21's database only (run 22), and never inside a whole `make signoff`.
- Every figure that involves an SRAM path rests on the typical-only SRAM
  views and is an estimate.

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
| flow/ | flow settings, floorplan, power grid, scan swap and stitching, clock trunk, ECO, views and the project's checks |
| flow/integration/ | top-level check of the hand-off views |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | table of flow runs, the records of runs that decided something, pictures and sign-off figures |
