# ULBF uplink beam combiner

ULBF combines the eight antenna streams of one 100 MHz FR2 carrier (122.88 Msps)
into four beams, and corrects each beam's timing and frequency from its own
cyclic-prefix correlation: a Farrow resampler, an NCO derotator and a
1,024-lag correlator on a shared tracker, with per-beam loop filters that
update once a symbol. It is one flat level, `ulbf`, in ASAP7 at 1228.8 MHz,
with 20 SRAM macros, taken through ORFS with the team's own floorplan, grid,
scan and pin scripts.

![routed layout](runs/routed.png)

The picture shows the routed block of run 14, signal wires only (run 15's
database is the same bit for bit, and its picture the same pixel for
pixel): the notch
in the north-east is kept free for the framer, the twelve tracking macros
sit along the north edge and the north part of the west edge, and the
eight weight macros face their MACs in the west-centre.

**Status.** Release 1.0 (commit `c4abe83`) is signed off (SIGNOFF PASS),
and run 15, one clean `make signoff` of `47adee3` with the same flow
inputs, ends SIGNOFF PASS by itself with every own script passing
([runs/run15.rst](runs/run15.rst), [runs/release_1_0.rst](runs/release_1_0.rst)).
Release 1.1, which fixes the timing loop's asymmetry (review S8), is in
progress and **not signed off or released**. Its RTL is on main (timing
loop, the timing-error clamp and the ingress without its commit cycle);
the RTL freeze is lifted for it ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).
Run 16 took the first RTL of the change (`bdd36d0`) through the unchanged
flow: it routes with no overflow and no router or DRC marker, but ends
SIGNOFF FAIL on hold misses of up to 6.8 ps at port endpoints, 11 slew
misses, one tracker clock leaf at 79.5 ps of slew and clk_trk's skew at
87.7 ps ([runs/run16.rst](runs/run16.rst)). No routed run of the latest
RTL has been made yet.

## Targets and results

### Release 1.0

The routed figures come from run 15 of [runs/README.rst](runs/README.rst):
the RTL of commit `bd1a8c4`, synthesized, placed, clock-tree, global- and
detail-routed by the committed flow in one `make signoff`
([runs/run15.rst](runs/run15.rst)); run 14 gave the same database and
figures ([runs/run14.rst](runs/run14.rst)). *signoff 15* is `signoff run
signoff/ulbf.toml` in full inside that target
([runs/signoff.rst](runs/signoff.rst)); *own 15* is the project's own
scripts inside the same target. *bench*, *coverage* and *mutants* are
signoff's checks of those names within *signoff 15*.

| target | limit | measured | run |
|---|---|---|---|
| setup, func, SS / TT / FF, extracted, 5% OCV | >= 0 | +28.0 / +161.1 / +213.0 ps | signoff 15 |
| hold, func, SS / TT / FF | >= 0 | +8.5 / +7.8 / +1.7 ps | signoff 15 |
| setup, shift, SS | >= 0 | +4,157.7 ps | signoff 15 |
| hold, shift, SS / TT / FF | >= 0 | +8.5 / +8.7 / +1.6 ps | signoff 15 |
| crossing table, func and shift, SS and FF | no negative slack | no negative slack in any group ([doc/crossings.rst](doc/crossings.rst)) | own 15 |
| mean insertion delay, SS, extracted | 350 ps clk_dfe, 420 ps clk_trk and clk_io, each within 5% | 358.7 / 407.0 / 405.1 ps | own 15 |
| skew within a domain, data registers | <= 80 ps | 29.5 / 53.7 / 32.2 ps (clk_dfe / clk_trk / clk_io) | own 15 |
| skew at crossing register pairs | <= 80 ps | worst -79.2 ps over 19,816 pairs | own 15 |
| clock slew | <= 60 ps | 49.6 ps (TT) | signoff 15 |
| slew, capacitance, fanout | within the limits | met (worst slew 301.5 ps against 320 ps) | signoff 15 |
| static IR drop per rail, SS, pad feed points | <= 3% | 1.73% VDD (10.9 mV), 1.30% VSS (8.2 mV) | signoff 15 |
| power, workload, SS | none | 120.0 mW (macros 91.2 mW, estimate) | signoff 15 |
| utilization of the L-shaped core, routed | 54% (53 to 55%) | 54.06% | own 15 |
| die area | 49,700 to 50,600 um2 | 50,439 um2 | signoff 15 |
| SLVT share | <= 32% of cells | 26.14% | own 15 |
| routing | no router marker, no DRC beyond a stock block's | 0 router markers, 0 DRC markers | signoff 15 |
| scan chains | 8 chains, shift through every chain | 8 chains, 9,787 flops, all shift at their lengths on the final netlist | own 15 |
| sustained throughput | >= 8.0 products per beam per 10 clk_dfe cycles | 8.000 | bench |
| antenna sample to beam sample | <= 81.4 ns | 78.1 ns | bench |
| symbol end to new tracking words | <= 64 samples | 59.2 samples | bench |
| gate-level runs, synthesized and final netlist | every run passes | 24 of 24 | signoff 15 |
| line and branch coverage | >= 90% | 99.3% / 99.0% | coverage |
| mutants caught | 26 of 30 overall, 14 of 20 in control | 28 of 30, 16 of 20 | mutants |
| size | about 105,000 synthesized cells and 107,000 placed instances at four beams (corrected plan; the first estimate of 50,000 was two times low) | 105,331 synthesized cells, 106,230 placed standard cells | signoff 15 |
| sign-off in func and shift | SIGNOFF PASS | SIGNOFF PASS inside one clean `make signoff` (29 passed, record 18 of 18) | signoff 15 |

Figures that rest on the fakeram macros, whose Liberty is typical only, are
estimates, and so are the power and the drop, which take the macros'
power from those models on the workload (91.2 mW, over twice the
specification's assumption of 42 mW).

Release 1.0's DRC figure is signoff's judgement of its own draw of the
die's 10 um windows (106 of 529 on each run), not of the whole die.

### Release 1.1 work

Two sources stand here. *run 16* is `make signoff` from a clean checkout
of `bdd36d0`, the first RTL of the change, with its own `signoff run` in
full and the own scripts ([runs/run16.rst](runs/run16.rst)). *HEAD* is
the latest RTL on main, which run 16 does not contain (the clamp of the
timing error and the ingress without its commit cycle): signoff's bench,
coverage and mutant checks, the model tests and `make latency-sweep` on
it. Run 17 placed that RTL only.

| target | limit | measured | source |
|---|---|---|---|
| setup, func, SS / TT / FF | >= 0 | +23.8 / +161.1 / +211.5 ps | run 16 |
| hold, func, SS / TT / FF | >= 0 | +0.5 / **-1.8 / -6.8 ps** (one scan-input endpoint) | run 16 |
| hold, shift, SS / TT / FF | >= 0 | **-2.2** / +1.1 / **-2.5 ps** (port endpoints) | run 16 |
| setup at placement, SS, ideal clocks | within 5% of each period | met on every clock (worst +97.1 ps, clk_trk) | run 17 |
| crossing table | no negative slack | none negative | run 16 (make crossings) |
| mean insertion delay | 350 / 420 ps within 5% | 362.6 / 408.9 / 400.7 ps | run 16 |
| skew within a domain | <= 80 ps | 34.8 / **87.7** / 39.1 ps | run 16 |
| skew at crossing pairs | <= 80 ps | worst -78.4 ps over 21,400 pairs | run 16 |
| clock slew | <= 60 ps | **79.5 ps** (one tracker leaf, 18 pins) | run 16 |
| slew, capacitance, fanout | within the limits | **11 pins over** (327.1 ps against 320 ps) | run 16 |
| static IR drop per rail | <= 3% | 1.72% VDD, 1.31% VSS | run 16 |
| utilization of the L core, routed | 53 to 55% | 54.28% | run 16 |
| SLVT share | <= 32% | 27.20% | run 16 |
| routing and DRC | 0 markers | 0 router, 0 DRC in 106 of 529 windows | run 16 |
| sustained throughput | >= 8.0 | 8.000 | HEAD |
| antenna sample to beam sample, referred | <= 81.4 ns | 72.4 ns on the workload, 78.96 ns worst of ten alignments | HEAD |
| symbol end to new tracking words | <= 64 samples | 58.0 samples | HEAD |
| gate-level runs, synthesized and final netlist | every run passes | 24 of 24 (bench of `b225d92`) | run 16 |
| line and branch coverage | >= 90% | 99.18% / 98.83% | HEAD |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | `d6ab2f3` |
| timing loop, model closed loop | residual within the noise tolerance | +0.038 / -0.049 / +0.027 sample against 0.106 | HEAD (model tests) |
| sign-off | SIGNOFF PASS | **SIGNOFF FAIL** (21 passed) | run 16 |

Bold figures miss their limit. Run 16's bench, coverage, mutant and
gate-level failures came from its bench, whose own Farrow reference was
still release 1.0's; with the corrected bench every run passes on run 16's
synthesized and final netlists (24 of 24, run16.rst, section 4).

## What is closed and what is open

Closed in release 1.0:

- Full RTL at four beams, one module per file, with the bit-exact reference
  model in `model/` and its own tests; release 1.0's RTL frozen at `bd1a8c4`.
- Self-checking testbench from the specification: all 12 runs pass on the
  RTL and on both netlists, and match the model beat for beat.
- Constraints for both modes, floorplan, grid, placement, eight scan
  chains, clock trees and routing to GDS, with `signoff` run in full.
- Own scripts, each with a bad input that it must reject: floorplan and
  routed checks, four-state reset and clock-alignment runs on the RTL and
  on the routed netlist, scan shift through every chain, clock insertion
  and skew, SLVT share, routed utilization, the crossing table
  ([doc/crossings.rst](doc/crossings.rst)) and the hand-off LEF's pins.
- Routing and DRC clean on runs 11, 12, 14 and 15; shift-mode hold between the
  trees and on the APB outputs met at the cause (scan delay cells matched
  to the divider path, pclk tree at clk_dfe's insertion).
- Static drop: the weight macros' own grid (M6 and M7 at about half the
  core pitch) took the worst VDD node from 3.39% (run 11) to 1.73%.
- Clock insertion: every mean inside its band on run 14 (358.7, 407.0
  and 405.1 ps).
- Shift-mode hold at every corner on run 14. Run 12's last miss lay behind
  a clock gate: OpenSTA passes no edge through an ICG whose SE is held at
  1, so the flow's shift sessions had left the gated registers unclocked.
  They now hold SE at the scan flops (flow/shift_session.tcl).
- One `make signoff` from a clean checkout runs through to GDS, views,
  sign-off and every own script and ends SIGNOFF PASS with exit status 0
  (run 15, with the pending list empty; run 14 had ended FAIL only on two
  stale pending rows).

Closed for release 1.1 on main (not yet through a routed run):

- Timing loop (review S8, R7, S2): interpolation at n - 0.5 + mu, the
  discriminator at offsets 0 and +1 and the halved long-prefix product;
  the model's closed-loop test passes and the expected failure is gone.
- Antenna-to-beam latency in every transfer alignment (review L1): 78.96 ns
  referred at worst, where release 1.0 read up to 84.7 ns before the
  half-sample reference; `make latency-sweep` checks all ten.
- Two independent reviews of the change (rows U1 to U6 and V1 to V9 of
  the review table), each finding fixed or stated.

Open (each is also in [doc/design_review.rst](doc/design_review.rst),
[doc/integration.rst](doc/integration.rst) or [runs/](runs/README.rst);
signoff/pending is empty):

- Release 1.1 is not signed off: no `make signoff` of the latest RTL has
  been run. Run 16 (earlier RTL) missed hold by up to 6.8 ps, slew on 11
  pins, clock slew (79.5 ps) and clk_trk skew (87.7 ps).
- One tracker clock leaf read 79.5 ps of slew after routing in run 16,
  where the tree stage estimated it under 55 ps; the cause after the tree
  was not read (runs/run16.rst, section 4).
- `make eco` only checks the routed database: where it finds a miss, as
  in run 16, `make signoff` goes on from the router's database and fails.
  A routed repair is not available.
- Hand-off timing models: `make views` now gives the ports on clk_io
  (`ant_`, `sc_`, `beam_`) arcs related to the clk_dfe edge on which
  clk_io rises (the edge after the cycle in which div_phase is 1), puts
  every port arc at the database's own figure from the same session and
  adds an early model for hold. On run 16's database, outside its
  `make signoff`, `make port-arcs` passed (80 arcs at SS and FF, none
  over 0.3 ps apart; release 1.0 read 10 of 16 missing or over 10 ps) and
  `make port-arcs-fault` rejected each of its three bad inputs. The views
  of a release 1.1 run have not been made by `make signoff` yet.
- Unit assertions of mutant survivors 101 to 103 reach signoff's mutant
  runs only through checker modules on functional nets, which were not
  adopted ([runs/mutants.rst](runs/mutants.rst), section 6).
- Review U5: no run starts a beam at one end of mu's range.
- Size: about twice the first estimate (106,289 synthesized cells in
  run 16).
- The fakeram macros have typical-only Liberty: paths through them, macro
  power and the drop are estimates.

## Using it

Tools needed: the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with the ASAP7
platform at `$FLOW_HOME`, Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog and Python 3. All of them are installed on the project's machines.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, case check, four-state checks and their faults, bench, mutants and coverage, flow through placement, floorplan check with its bad inputs, signoff's early run |
| `make bench` | signoff's lock, design and bench checks |
| `make place` | synthesis, floorplan, grid and placement into `build/flow` |
| `make signoff` | from a clean checkout: the flow to global route, the shift- and func-mode repair at global route, detailed route, the routed check (`make eco`), GDS, the hand-off views, `signoff run` in full and the own checks with their bad inputs; a miss found by the routed check fails the target but does not stop it (run 14 ran through) |
| `make views` | GDS, abstract LEF, netlist, Liberty and SPEF at SS, TT and FF, and both modes' constraints into `build/views`, one corner a session |
| `make port-arcs` | a few port arcs of the Liberty views against the database at SS and FF |
| `make redo-cts`, `redo-grt`, `redo-route`, `redo-final` | one stage again from the saved database before it |
| `make grt-repair` | hold repair in shift, then setup and hold in func, on the global-routed database before detailed routing |
| `make eco` | timing and slew checks of both modes on the routed database with extracted parasitics (shift mode with SE held at the scan flops); passes the database on unchanged or stops where a repair would be needed (run12.rst) |
| `make check-floorplan`, `check-routed` | floorplan, pin, macro, supply, layer and scan targets on the placed or routed database |
| `make scan-shift`, `clock-check`, `slvt-share`, `utilization`, `crossings` | the own scripts on the final netlist and database; `scan-shift-fault`, `clocks-fault` and `crossings-fault` run their bad inputs, which must fail |
| `make fourstate`, `fourstate-netlist` | the two four-state simulations of the RTL, and the divider alignment on the routed netlist with the kit's cell models |
| `make bench-units` | the bench with its RTL-only unit assertions |
| `make views-check` | the hand-off LEF's pins against the interface and the integration notes |
| `python3 tests/cases/generate.py` | regenerates the test cases from the model |

CI runs `.ci/run`, which calls `make ci`.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its clocking, resets, arithmetic, latency, size and floorplan.
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of every contention case.
- [doc/design_review.rst](doc/design_review.rst): findings against the plan, their fixes and cover.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
