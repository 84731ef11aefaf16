# Istres-ALIC

Istres-ALIC is the adjacent leakage interference canceller of a DOCSIS 4.0
full-duplex cable modem. It computes, for every downstream subcarrier after
the 4K FFT, the leakage of the modem's own upstream OFDMA transmission from
the known transmit points (a 32-tap complex sum over the two upstream symbols
that overlap the FFT window), and subtracts it before the equalizer. The
block `alic` is hardened flat on ASAP7 at 1.125 GHz (889 ps) with six SRAM
macros, eight multiply-accumulate lanes, a global stall and a control ring
node on its own 100 MHz clock.

![Routed alic, flow run 16](runs/final.png)

The picture shows the routed block of flow run 16: the descriptor SRAM at the
west edge, the two kernel SRAMs stacked and the three transmit buffers side by
side in the west half, all with their pins facing east, and the logic in the
east half. The rows are filled, and the vertical pairs of lines are the M9 supply straps.

## Targets and results

The design is not signed off. The whole sign-off ran with the constraints and
sign-off configuration of commit 2c2d8e0 on the routed database of flow run
16, which the flow of commit f6464c7 built from the RTL of commit f4ff27e. The
verdict was SIGNOFF OPEN: 24 checks passed, and routing, slack, clocks and
electrical are open. The misses below stand in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup at SS (889 ps), functional mode | 0 | -24.5 ps, only `fft_index` to `fft_ready` (150 ps port to port) | sign-off, flow run 16 |
| Hold at SS, TT and FF, both modes | 0 | -11.8 ps at SS, -7.5 ps at FF, only behind `scan_in[3]` | sign-off, flow run 16 |
| Shift mode (5 ns) setup | 0 | met | sign-off, flow run 16 |
| Throughput, 3,840 subcarriers | at most 15,360 cycles | 15,335 cycles | bench `workload` |
| Latency, input to output | at most 44 cycles | 42 cycles | bench `workload`, `gaps` |
| Lanes | 6 to 12 | 8 | bench `workload` |
| Random stalls on every interface | output identical to the unstalled run | identical | bench `stalls` (two seeds) |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off |
| Line and branch coverage | 90% | 100%, 99.7% | sign-off |
| Cells | planned 50,000 placed | 38,721 synthesized, 44,075 placed (36,694 logic) | flow run 16 |
| Die | 2:1, 53% starting utilization | 212.544 x 106.272 um (22,587 um2), core 21,139 um2, 52.9% | flow run 16 |
| SLVT share of cells | at most 35% | 17.7% | flow run 16, `make layout-check` |
| Clock insertion delay, core_clk | at most 350 ps | 402.2 ps at SS, 248.8 ps at FF | flow run 16, `make clock-tree` |
| Clock skew, core_clk | at most 80 ps | 112.6 ps at SS, 71.4 ps at FF | flow run 16, `make clock-tree` |
| Clock insertion delay and skew, ring_clk | 350 ps, 80 ps | 181.6 ps and 24.8 ps at SS | flow run 16, `make clock-tree` |
| Port register skew | 5% of the period (44.45 ps) | 45.9 ps on one of 240 port registers | sign-off, flow run 16 |
| Slew | 320 ps (Liberty) | 327.2 ps on 10 pins at SS | sign-off, flow run 16 |
| Power at the workload | none stated | 53.6 mW, of which 36.0 mW in the SRAMs | sign-off, flow run 16 |
| Static IR drop per rail | at most 3% | 0.99% (6.9 mV) | sign-off, flow run 16 |
| Routing | no marker | 1 M4 spacing marker beside `u_kernel.kern_b.ram` | sign-off, flow run 16 |
| DRC, LVS | clean | clean (25,106 markers of rules that stock blocks break are not judged) | sign-off, flow run 16 |
| Scan chains | 8, flushed | 8 chains (799 or 800 flops on clk, 549 on ring_clk), all pass | flow run 16, `make scan-flush` |

## Status

Closed:
- the specification (doc/), the reference model, the full-size RTL, the
  self-checking testbench with its eleven runs, mutants and coverage (in CI);
- the constraints of both modes, and the flow from synthesis to GDS with scan
  stitching, clock tree, routing and fill;
- equivalence with the synthesized netlist and the RTL, crossings, structure,
  gate-level simulation, placement, macros, power grid, power, static IR
  drop, DRC and LVS on the routed block (sign-off run of flow run 16);
- the scan flush simulation through all eight chains of the routed netlist.

The hand-off timing views (`alic_slow.lib`, `alic_fast.lib`) and the
abstract (`alic.lef`) were written for flow run 16 by the per-corner step that
`make views` runs. The fast view's clock-to-output delays are the fast
corner's (417.8 ps against 705.0 ps for `eq_valid` at the smallest load).
`make views` itself, with its copy into build/views, has not been run.

RTL freeze is declared at the RTL of commit f4ff27e (see *Specification*).
From now on an RTL change needs a reason from a report, a review or a failing
test.

Open, each listed in `signoff/pending` with its figure:
- Setup at SS: `fft_index` to `fft_ready` misses by 24.5 ps. The path has
  150 ps (889 - 356 - 356 - 27) and five attempts are recorded in the run
  record *fft_ready port path*. Every other endpoint meets setup.
- Clock tree: core_clk has 402.2 ps of insertion delay and 112.6 ps of skew at
  SS against 350 ps and 80 ps. The corner entry, the tree builder's nine
  levels on gated branches and its delay-buffer padding set it (run record
  *Clock tree insertion delay*).
- Five small misses that the ECO of flow run 17 was written to close: the
  `scan_in[3]` hold (-11.8 ps) and the missing buffers on `scan_in[3]` and
  `scan_in[4]`, ten pins up to 7.2 ps over the slew limit, one port register
  1.45 ps over the port skew, and one router spacing marker. Twice the ECO's
  detailed routing ran into 411,013 markers in its first iteration and was
  stopped (run record *ECO on the routed database*).
- No RTL change was made in this pass. The `fft_ready` miss is the one that
  may call for one.

The CI (`.ci/run`, which runs `make test`) passed from a clean clone with an
empty HOME at commit e099186, in 16 minutes. CI does not run the back end.

## Using it

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, Icarus
Verilog, KLayout and Python 3 with PyYAML.

    make test        # CI: model, cases, bench, mutants, coverage, four-state check,
                     # flow to global placement, early sign-off, floorplan check
    make function    # bench, mutants and coverage only
    make final       # flow to the routed, filled and streamed block (about 3 hours)
    make signoff     # the flow, the whole sign-off and the project's own checks
    make views       # hand-off views in build/views (GDS, LEF, Liberty, netlist, SPEF, SDC)

`build/` holds every result and can be a link to a cache folder. Flow stages
rerun when the content of their inputs changes (flow/run_stage.py keeps a
hash of each stage's RTL, constraints, settings and scripts). The stages are
synth, floorplan, global-place, place, scan (chain stitching), cts, grt,
route and final (density fill, extraction, reports and GDS).

## Verification

Only the verdict SIGNOFF PASS of `signoff` signs the design off, and the
checks that it makes are not repeated here. The project's own checks cover
what it does not measure:

| Check | Script | Result on flow run 16 |
|---|---|---|
| Scan flush through all eight chains at the 5 ns shift clock | tests/scan_flush/run.sh | pass, 8 of 8 chains |
| Insertion delay and skew at SS and FF over every register and SRAM clock pin | flow/check_clock_tree.tcl | fail, see the table above |
| Outline, utilization, macros, pin sides and layers, signal layers, SLVT share, chains | flow/check_floorplan.py | pass |
| Constraints of both modes load with a clean check_setup | flow/check_constraints.tcl | pass |
| No control output unknown after reset (four-state, Icarus) | tests/four_state/run.sh | pass |

Each of these checks was seen to fail once on a broken input: the scan flush
on a netlist with two SI connections of chain 3 swapped, the clock tree check
on a database without a tree and on one with an SRAM clock pin cut, the
layout check on an SLVT-heavy copy, a copy with an M8 signal wire and broken
chain lists, and the four-state check as described in the run record *Four-state reset
check*.

The testbench (tb/alic_tb.sv) is self-checking against vectors that the
reference model (model/) writes into tests/cases/. Its runs and what each
covers are listed in *Design review*. Four mutants
survive in the sign-off run, within the bar:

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
  silicon. The four-state check therefore writes a descriptor first.
- The four-state check misses a lost reset on a register that settles from
  known inputs during the reset cycles (run record *Four-state reset check*).
- Stall cause 2 never changes an output, because lane results are selected by
  the index of the FIFO head. It is kept because the specification's global
  stall names it.
- The scan flush simulation has no delays, so it says nothing about hold in
  shift, which the sign-off timing of the shift mode covers. It compares chain
  lengths and the flop count with the chain list, not the order of the flops.
- The clock tree check reads one extracted SPEF for both corners, because the
  kit has one set of RC rules.
- Every figure that involves an SRAM path rests on the typical-only SRAM
  views and is an estimate.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| rtl/ | SystemVerilog, one module per file |
| model/ | reference model and the case generator |
| tb/, tests/cases/ | testbench and its generated vectors |
| tests/four_state/ | four-state reset check (Icarus) |
| tests/scan_flush/ | scan flush simulation of the gate netlist (Icarus) |
| constraints/ | SDC of the func and shift modes, and the flow's copy of func with scan_en free |
| flow/ | flow settings, floorplan, power grid, scan swap and stitching, clock tree hooks, checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | table of flow runs and the records of runs that decided something |
