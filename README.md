# Istres-ALIC

Istres-ALIC is the adjacent leakage interference canceller of a DOCSIS 4.0
full-duplex cable modem. It computes, for every downstream subcarrier after
the 4K FFT, the leakage of the modem's own upstream OFDMA transmission from
the known transmit points (a 32-tap complex sum over the two upstream symbols
that overlap the FFT window), and subtracts it before the equalizer. The
block `alic` is hardened flat on ASAP7 at 1.125 GHz (889 ps) with six SRAM
macros, eight multiply-accumulate lanes, a global stall and a control ring
node on its own 100 MHz clock.

![Placed alic, flow run 13](runs/place.png)

The picture shows the placed block of flow run 13: the descriptor SRAM at the west
edge, the two kernel SRAMs stacked and the three transmit buffers side by
side in the west half, all with their pins facing east, and the logic in the
east half.

## Targets and results

Figures come from the RTL, constraints and flow of commit f4ff27e (flow run 13, repeated exactly by run 14 on the committed files). The design is not signed off: the
back end (clock tree, routing, GDS) and the full sign-off run have not been
made yet, so every timing figure below is from placement with ideal clocks.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup WNS at SS after placement | at least -45 ps (5% of 889 ps) before routing, 0 at sign-off | -31.6 ps, only `fft_index` to `fft_ready`; next worst +21.0 ps | flow run 13 |
| Throughput, 3,840 subcarriers | at most 15,360 cycles | 15,335 cycles | bench `workload` |
| Latency, input to output | at most 44 cycles | 42 cycles | bench `workload`, `gaps` |
| Lanes | 6 to 12 | 8 | bench `workload` |
| Random stalls on every interface | output identical to the unstalled run | identical | bench `stalls` (two seeds) |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | `make function` |
| Line and branch coverage | 90% | 100%, 100% | `make function` |
| Cells | planned 50,000 placed | 38,727 synthesized, 42,515 placed | flow run 13 |
| Die | 2:1, 53% starting utilization | 212.5 x 106.3 um, 53.0% | flow run 13 |
| SLVT share of cells | at most 35% | 19.7% of logic cells | flow run 13 |
| Stall and broadcast nets, setup at SS | met without exceptions | +176.7 ps and +173.8 ps | flow run 13 |
| Clock insertion delay and skew | 350 ps, 80 ps | not measured, no clock tree yet | |
| Static IR drop per rail | 3% | not measured | |
| Hold at FF | met | not measured, no clock tree yet | |
| DRC, LVS, antennas | clean | not run | |

## Status

Closed: the specification (doc/), the reference model, the full-size RTL, the
self-checking testbench with its eleven runs, mutants and coverage, the
constraints of both modes, and the flow through placement with the floorplan
and power grid. RTL freeze has not been declared.

Open, listed in `signoff/pending`:
- Placed setup at the slow corner is within the 5% allowed before routing
  but not met: -31.6 ps on the port-to-port path `fft_index` to `fft_ready`,
  which has 150 ps (889 - 356 - 356 - 27). Every other endpoint has at least
  +21.0 ps. Five attempts are recorded in runs/fft_ready_port_path.rst.
- Scan chain stitching and the scan shift simulation, clock tree, routing,
  GDS, the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) and the whole
  sign-off run. None of them has been made, so the design is not signed off.

The CI (`.ci/run`, which runs `make test`) passed from a clean clone with an
empty HOME at commit 7ed816a, in 15 minutes.

Known weaknesses of the verification are listed under *Verification* below.

## Using it

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, KLayout
and Python 3 with PyYAML.

    make test        # CI: model, cases, bench, mutants, coverage, four-state check,
                     # flow to global placement, early sign-off, floorplan check
    make place       # flow through detailed placement and timing repair
    make function    # bench, mutants and coverage only

`build/` holds every result and can be a link to a cache folder. Flow stages
rerun when the content of their inputs changes (flow/run_stage.py keeps a
hash of each stage's RTL, constraints, settings and scripts).

## Verification

Only the verdict SIGNOFF PASS of `signoff` signs the design off, and the
checks that it makes are not repeated here. The project's own checks are the
four-state reset simulation (tests/four_state/), the floorplan and constraint
checks of the flow (flow/check_floorplan.py, flow/check_constraints.tcl), and
the reference model's self-test.

The testbench (tb/alic_tb.sv) is self-checking against vectors that the
reference model (model/) writes into tests/cases/. Its runs and what each
covers are listed in *Design review* (doc/design_review.rst). Six mutants
survive and are within the bar:

| Mutant | Why no test catches it |
|---|---|
| `current_cancel_q` reset value | every frame start reloads it before it is used |
| `running_tap` loads at pass 31 | the extra tap is never used, the next setup reloads it |
| stall cause 2 tag logic (three mutants: the tag compare, `next_tag_q`, the `combine_tag_q` hold) | cause 2 is only high while no frame runs, so no output changes |
| packer buffer choice among uncleared buffers | only `map_ready` timing moves, which the interface leaves free |

Other weaknesses found so far:
- With the kit's four-state SRAM models, beats sent before any descriptor is
  written leave `eq_i` and `eq_q` unknown in simulation, because the unknown
  shift reaches the Booth recoding of the lanes. The result is zero leakage in
  silicon. The four-state check therefore writes a descriptor first.
- The four-state check misses a lost reset on a register that settles from
  known inputs during the reset cycles (runs/four_state_check.rst).
- Stall cause 2 never changes an output, because lane results are selected by
  the index of the FIFO head. It is kept because the specification's global
  stall names it.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| rtl/ | SystemVerilog, one module per file |
| model/ | reference model and the case generator |
| tb/, tests/cases/ | testbench and its generated vectors |
| tests/four_state/ | four-state reset check (Icarus) |
| constraints/ | SDC of the func and shift modes |
| flow/ | flow settings, floorplan, power grid, scan swap, checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | table of flow runs and the records of runs that decided something |
