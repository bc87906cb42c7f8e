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
Release 1.1, which fixes the timing loop's asymmetry (review S8) and
repairs two port faults (the weight bank of a running symbol open to APB in
frames without a sample, and MU_INIT and INC_INIT read twice for one
start), has its RTL on main; the RTL freeze is lifted for it
([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). Run 19 is the one layout of
that RTL, with clk_dfe's crossing registers on late leaves
([runs/run19.rst](runs/run19.rst)). Its first sign-off failed on two hold
endpoints at FF, because the routed ECO stopped on an estimator error and
the target took the detailed router's database. With the stage fixed
(`f052c4f`), the routed ECO, the final stage and sign-off were run again
on the same router database (the ECO at `19135a2`, sign-off at `6d86963`,
whose flow inputs are the same): one hold buffer for each endpoint, and the repaired database ends **SIGNOFF PASS** (29 passed) with
every own check passing. Release 1.1 is **not released**: no `signoff run
--release` was run on it, and the repaired database comes from that ECO
run rather than from one clean `make signoff`.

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

### Release 1.1 RTL on main (run 19, repaired)

*run 19* is the one layout of the release 1.1 RTL with the weight bank
and start-word repairs: `make cts` at `08d8f30`, then `make redo-cts` and
`make signoff` at `f4143cf`, whose earlier stages are the same. Its routed
ECO, final stage, views, sign-off and own checks were then run again on
the same router database, the ECO at `19135a2` and sign-off and the own
checks at `6d86963` ([runs/run19.rst](runs/run19.rst), sections 7 to 9). *signoff 19r* is `signoff run` in full on that
repaired database, and *own 19r* the project's own scripts of `6d86963` on
it; *draws 19r* are `signoff run --only drc --seed N` on it.
[runs/routed19.png](runs/routed19.png) shows the repaired block with its
signal wires (flow/save_image.tcl on its 6_final.odb). The repair needs no
ECO script or metal patch of its own: it is the flow's `make eco` stage
as committed at `19135a2`, and no earlier ECO script is kept in the tree.

| target | limit | measured | source |
|---|---|---|---|
| setup, func, SS / TT / FF | >= 0 | +30.8 / +153.0 / +206.8 ps | signoff 19r |
| hold, func, SS / TT / FF | >= 0 | +9.3 / +6.3 / +1.5 ps | signoff 19r |
| setup, shift, SS | >= 0 | +797.2 ps (reset ports' bound) | signoff 19r |
| hold, shift, SS / TT / FF | >= 0 | +4.9 / +3.4 / +1.6 ps | signoff 19r |
| crossing table, func and shift, SS and FF | no negative slack | no negative slack in any group; worst hold +1.5 ps ([doc/crossings.rst](doc/crossings.rst)) | own 19r |
| mean insertion delay | 350 / 420 ps within 5% | 358.6 / 408.4 / 415.4 ps | own 19r |
| skew within a domain, data registers and macro clock pins | <= 80 ps | 55.0 / 78.5 / 47.3 ps (clk_dfe / clk_trk / clk_io) | own 19r |
| skew at crossing pairs | <= 80 ps | -75.4 ps over 21,605 pairs | own 19r |
| clock slew | <= 60 ps | 58.2 ps (TT) | signoff 19r |
| slew, capacitance, fanout | within the limits | met at every corner | signoff 19r |
| static IR drop per rail | <= 3% | 1.84% VDD (11.6 mV), 1.29% VSS (8.1 mV) | signoff 19r |
| power, workload, SS | none | 121.0 mW (macros 91.2 mW, estimate) | signoff 19r |
| utilization of the L core, routed | 53 to 55% | 54.60% | own 19r |
| die area | 49,700 to 50,600 um2 | 50,439 um2 | signoff 19r |
| routing and DRC | 0 markers | 0 router markers; 0 DRC markers in each of three draws of 106 of the 529 windows (seeds default, 2 and 3; together 106 to 318 windows, the overlap not examined) | signoff 19r, draws 19r |
| scan chains | 8 chains, shift through every chain | 8 chains, 9,915 flops, all shift at their lengths on the final netlist; each walked from scan_in[k] to scan_out[k] on one clock tree | own 19r |
| sustained throughput | >= 8.0 | 8.000 | signoff 19r |
| antenna sample to beam sample, referred | <= 81.4 ns | 72.4 ns on the workload; 78.96 ns worst of ten alignments (`make latency-sweep`) | signoff 19r, own 19r |
| symbol end to new tracking words | <= 64 samples | 58 samples | signoff 19r |
| gate-level runs, synthesized and final netlist | every run passes | 24 of 24 | signoff 19r |
| line and branch coverage | >= 90% | 99.19% / 98.84% | signoff 19r |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 16 of 20 | signoff 19r |
| size | about 105,000 synthesized, 107,000 placed | 106,224 synthesized cells, 107,227 placed cells | signoff 19r |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed, record 19 of 19) | signoff 19r |

The first sign-off of run 19, on the router's database, had read -1.7 ps
(func) and -0.3 ps (shift) of hold at FF; its figures are in section 5 of
the run record.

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

Closed for release 1.1 on main and shown by runs 18 and 19 (not released):

- Timing loop (review S8, R7, S2): interpolation at n - 0.5 + mu, the
  discriminator at offsets 0 and +1 and the halved long-prefix product;
  the model's closed-loop test passes; the bench's fractional run and all
  24 gate-level runs pass on run 18's and run 19's netlists.
- The weight bank of a running beam's symbol stays closed to APB from the
  symbol's first sample until the next one or the flush, frames without a
  sample included, and MU_INIT and INC_INIT are taken once at a beam's
  start for both the tracker and the loop filter. The bench's swap and
  framing runs test both and failed on the earlier RTL (92 and 49 errors).
  `make bench-units` also judges every weight access at the macros
  against each beam's state taken from the ingress's framing, flush frames
  and accesses set up 3 to 5 clk_dfe cycles after a mark included; on the
  earlier RTL it fails both swap runs (50 and 52 messages).
- Antenna-to-beam latency in every transfer alignment (review L1): 78.96 ns
  referred at worst on runs 18 and 19; `make latency-sweep` checks all ten.
- Two independent reviews of the timing-loop change (rows U1 to U6 and V1
  to V9 of the review table), each finding fixed or stated.
- Skew at crossing register pairs: -75.4 ps in run 19 (run 18 -92.5 ps),
  with clk_dfe's crossing registers on leaves about 25 ps after its mean.
- The own clock check judges the macro clock pins with the data registers
  (78.5 ps on clk_trk in run 19), and the CI floorplan check walks the
  eight scan chains.
- Hold at FF in both modes on run 19: the routed ECO (`make eco`) repairs
  on the routed database, one hold buffer for each of the two endpoints
  (func -1.7 to +1.1 ps, shift -0.3 to +1.6 ps), with 2 nets routed again
  each and no other net's wire lost, and run 19's repaired database ends
  SIGNOFF PASS.
- Hand-off timing models: the ports on clk_io have arcs related to the
  clk_dfe edge on which clk_io rises; `make port-arcs` and its fault
  target run inside `make signoff`.

Open (each is also in [doc/design_review.rst](doc/design_review.rst),
[doc/integration.rst](doc/integration.rst) or [runs/](runs/README.rst);
signoff/pending is empty):

- Release 1.1 is not released. Run 19's repaired database is signed off,
  but no `signoff run --release` was run, the RTL was not frozen again,
  and the database comes from the routed ECO of `19135a2` on run 19's
  router database, not from one clean `make signoff` of one commit.
- clk_trk's skew over its registers and macro pins is 78.5 ps against
  80 ps, crossing pairs reach -75.4 ps, and hold at FF has 1.5 ps in func
  and 1.6 ps in shift: all pass with little room.
- Mutant survivors 101 to 103 and 108 read the same as the real registers
  wherever the design reads them, so no port test can catch them
  ([runs/mutants.rst](runs/mutants.rst), section 5).
- A restart of one beam within about 50 ns of its start would give the
  loop filter the second start's words for the first; the first start is
  flushed before any loop update, so no beam data changes, but MU and INC
  read the second start's words early. Not simulated.
- Review U5: no run starts a beam at one end of mu's range.
- Size: about twice the first estimate (106,224 synthesized cells in
  run 19).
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
| `make signoff` | from a clean checkout: the flow to global route, the shift- and func-mode repair at global route, detailed route, the routed check (`make eco`), GDS, the hand-off views, `signoff run` in full and the own checks with their bad inputs; if the routed repair fails, the target goes on from the detailed router's database so that sign-off reads the misses, and then fails |
| `make views` | GDS, abstract LEF, netlist, Liberty and SPEF at SS, TT and FF, and both modes' constraints into `build/views`, one corner a session |
| `make port-arcs` | a few port arcs of the Liberty views against the database at SS and FF |
| `make redo-cts`, `redo-grt`, `redo-route`, `redo-final` | one stage again from the saved database before it |
| `make grt-repair` | hold repair in shift, then setup and hold in func, on the global-routed database before detailed routing |
| `make eco` | timing and slew checks of both modes on the routed database with extracted parasitics (shift mode with SE held at the scan flops), one session a mode and corner; a session with a miss repairs it, legalizes the new cells and routes only the changed nets again, keeping every other wire (run19.rst, section 7) |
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
