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
Run 18 took that RTL through the flow with the fixes for run 16's misses
([runs/run18.rst](runs/run18.rst)): it routes with no overflow and no
router or DRC marker, and ends SIGNOFF FAIL on one endpoint only, hold in
shift mode at FF at -4.5 ps (scan_in[7] into the first flop of chain 7);
28 of 29 judged checks pass, among them every clock, slew, gate-level and
bench check that run 16 missed. Its own clock check fails on the skew at
crossing register pairs (-92.5 ps against 80 ps). The routed ECO stage
does not yet route a repair cleanly ([runs/eco_trial.rst](runs/eco_trial.rst)).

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

*run 18* is `make signoff` of the release 1.1 RTL with the flow of
`0ba818c` (its stages through global routing started at `768faee`, whose
inputs to them are the same; [runs/run18.rst](runs/run18.rst), section
1). *signoff 18* is `signoff run` in full inside that target, *own 18*
the project's own scripts there, and *drc draws* are `signoff run --only
drc --seed N` on run 18's GDS. Run 16 is the first RTL of the change
through the release 1.0 flow ([runs/run16.rst](runs/run16.rst)).

| target | limit | measured | source |
|---|---|---|---|
| setup, func, SS / TT / FF | >= 0 | +33.9 / +140.3 / +193.9 ps | signoff 18 |
| hold, func, SS / TT / FF | >= 0 | +12.4 / +6.9 / +2.9 ps | signoff 18 |
| setup, shift, SS | >= 0 | +4,224.2 ps | signoff 18 |
| hold, shift, SS / TT / FF | >= 0 | +10.7 / +6.9 / **-4.5 ps** (scan_in[7], one endpoint) | signoff 18 |
| setup at placement, SS, ideal clocks | within 5% of each period | met on every clock (worst +97.1 ps, clk_trk) | run 17 |
| mean insertion delay | 350 / 420 ps within 5% | 361.1 / 408.1 / 408.4 ps | own 18 |
| skew within a domain | <= 80 ps | 26.4 / 69.7 / 40.2 ps | own 18 |
| skew at crossing pairs | <= 80 ps | **-92.5 ps** over 21,605 pairs (clk_dfe config registers into a late clk_trk gated branch) | own 18 |
| clock slew | <= 60 ps | 48.9 ps (TT) | signoff 18 |
| slew, capacitance, fanout | within the limits | met at every corner | signoff 18 |
| static IR drop per rail | <= 3% | 1.73% VDD, 1.30% VSS | signoff 18 |
| power, workload, SS | none | 120.0 mW (estimate, as release 1.0) | signoff 18 |
| utilization of the L core, routed | 53 to 55% | 53.91% | own 18 |
| die area | 49,700 to 50,600 um2 | 50,439 um2 | signoff 18 |
| SLVT share | <= 32% | 24.32% | own 18 |
| routing and DRC | 0 markers | 0 router markers; 0 DRC markers in 106 of 529 windows in each of three draws (signoff's own, seeds 2 and 3) | signoff 18, drc draws |
| scan chains | 8 chains, shift through every chain | 8 chains, 9,723 flops, all shift at their lengths on the final netlist | own 18 |
| sustained throughput | >= 8.0 | 8.000 | signoff 18 |
| antenna sample to beam sample, referred | <= 81.4 ns | 72.4 ns on the workload; 78.96 ns worst of ten alignments (`make latency-sweep`) | signoff 18, own 18 |
| symbol end to new tracking words | <= 64 samples | 58.0 samples | signoff 18 |
| gate-level runs, synthesized and final netlist | every run passes | 24 of 24 | signoff 18 |
| line and branch coverage | >= 90% | 99.18% / 98.83% | signoff 18 |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | signoff 18 |
| timing loop, model closed loop | residual within the noise tolerance | +0.038 / -0.049 / +0.027 sample against 0.106 | model tests (in own 18) |
| size | about 105,000 synthesized, 107,000 placed | 103,761 synthesized cells, 104,958 placed standard cells | signoff 18 |
| hand-off port arcs | within 10 ps of the database | met (`make port-arcs`) | own 18 |
| sign-off | SIGNOFF PASS | **SIGNOFF FAIL** (28 passed; failed: slack) | signoff 18 |

Bold figures miss their limit.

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

Closed for release 1.1 on main and shown by run 18 (not yet released):

- Timing loop (review S8, R7, S2): interpolation at n - 0.5 + mu, the
  discriminator at offsets 0 and +1 and the halved long-prefix product;
  the model's closed-loop test passes and the expected failure is gone;
  the bench's fractional run and all 24 gate-level runs pass on run 18's
  netlists.
- Antenna-to-beam latency in every transfer alignment (review L1): 78.96 ns
  referred at worst, where release 1.0 read up to 84.7 ns before the
  half-sample reference; `make latency-sweep` checks all ten.
- Two independent reviews of the change (rows U1 to U6 and V1 to V9 of
  the review table), each finding fixed or stated.
- Run 16's slew misses (11 pins), clock-pin slew (79.5 ps, a tracker leaf
  whose registers lay on both sides of an SRAM column) and clk_trk skew
  (87.7 ps, registers left on slew-split buffers): run 18 reads 0 pins,
  48.9 ps and 69.7 ps.
- Hand-off timing models: the ports on clk_io (`ant_`, `sc_`, `beam_`)
  have arcs related to the clk_dfe edge on which clk_io rises, every port
  arc is the database's own figure, and an early model serves hold;
  `make port-arcs` and its fault target run inside `make signoff`.

Open (each is also in [doc/design_review.rst](doc/design_review.rst),
[doc/integration.rst](doc/integration.rst) or [runs/](runs/README.rst);
the first two stand in signoff/pending with run 18's figures):

- Release 1.1 is not signed off. Run 18 misses hold in shift mode at FF
  by 4.5 ps on one port endpoint (scan_in[7] into
  u_ingress/port_data_q[2]); the flow's port hold margin was 15 ps, and
  its shift sessions chose the ports' reference register differently from
  sign-off. Commit `bf35391` chooses it as sign-off does and raises the
  margin to 25 ps; no run has used it yet.
- Skew at crossing register pairs: -92.5 ps in run 18 (limit 80 ps,
  release 1.0 -79.2 ps), from clk_dfe configuration registers into the
  gated branch of tracker beam 2, which arrives 32 to 45 ps after
  clk_trk's mean. No fix yet.
- The routed ECO stage has repaired a real miss once, outside a
  `make signoff`: on a copy of run 18's routed database (trial B of
  [runs/eco_trial.rst](runs/eco_trial.rst)) it found the shift-mode
  endpoint that sign-off failed, added one hold buffer, routed the 2
  changed nets with 0 router markers at the end, kept 105,966 other wires
  (56 changed by the router, 0 lost) and read +2.8 ps after; `signoff
  run --only slack` on the repaired database passes (42 of 42, worst hold
  +1.9 ps). The router
  reports about 136 to 183 markers on a finished database in its first
  three iterations even with nothing changed, and clears them in the
  fourth; the stage now counts only markers on the nets it routes again.
  No `make signoff` has yet run the repairing stage to the end, and the
  routed check's extraction reads that port path about 4.5 ps better than
  sign-off (not traced).
- Unit assertions of mutant survivors 101 to 103 reach signoff's mutant
  runs only through checker modules on functional nets, which were not
  adopted ([runs/mutants.rst](runs/mutants.rst), section 6).
- Review U5: no run starts a beam at one end of mu's range.
- Size: about twice the first estimate (103,761 synthesized cells in
  run 18).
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
