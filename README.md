# ULBF uplink beam combiner

ULBF combines the eight antenna streams of one 100 MHz FR2 carrier (122.88 Msps)
into four beams, and corrects each beam's timing and frequency from its own
cyclic-prefix correlation: a Farrow resampler, an NCO derotator and a
1,024-lag correlator on a shared tracker, with per-beam loop filters that
update once a symbol. It is one flat level, `ulbf`, in ASAP7 at 1228.8 MHz,
with 20 SRAM macros, taken through ORFS with the team's own floorplan, grid,
scan and pin scripts.

![routed layout](runs/routed.png)

The picture shows the routed block of run 11, signal wires only: the notch
in the north-east is kept free for the framer, the twelve tracking macros
sit along the north edge and the north part of the west edge, and the
eight weight macros face their MACs in the west-centre.

**Status: not signed off.** Run 11 takes the frozen RTL to GDS on the
outline of the specification's limit (50,439 um2), with detailed routing
clean (no router marker, no DRC marker) and `signoff run` made on it in
full in both modes, which ends `SIGNOFF OPEN` (26 checks pass, ir and
slack open). Two targets are still missed: shift-mode hold at one
scan input endpoint (-4.9 ps at FF) and the static drop on VDD (3.39%
against 3%); the own clock check also finds clk_dfe's mean insertion 3.4
ps over its band. Each stands in [signoff/pending](signoff/pending) with
its figure and cause. The RTL is frozen
([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).

## Targets and results

The routed figures come from run 11 of [runs/README.rst](runs/README.rst):
the RTL of commit `bd1a8c4`, synthesized, placed, clock-tree, global- and
detail-routed by the committed flow ([runs/run11.rst](runs/run11.rst)).
*signoff 11* is `signoff run signoff/ulbf.toml` in full on its GDS
([runs/signoff.rst](runs/signoff.rst)); *own 11* is the project's own
scripts on the same database (`make clock-check slvt-share utilization
crossings scan-shift check-routed`). *bench*, *coverage* and *mutants* are
signoff's checks of those names within *signoff 11*.

| target | limit | measured | run |
|---|---|---|---|
| setup, func, SS / TT / FF, extracted, 5% OCV | >= 0 | +19.5 / +142.1 / +195.9 ps | signoff 11 |
| hold, func, SS / TT / FF | >= 0 | +15.1 / +11.9 / +2.4 ps | signoff 11 |
| setup, shift, SS | >= 0 | +803.2 ps | signoff 11 |
| hold, shift, SS / TT / FF | >= 0 | +9.7 / +1.3 / -4.9 ps (1 endpoint at FF, scan_in[1]) | signoff 11 |
| crossing table, func and shift, SS and FF | no negative slack | no negative slack in any group ([doc/crossings.rst](doc/crossings.rst)) | own 11 |
| mean insertion delay, SS, extracted | 350 ps clk_dfe, 420 ps clk_trk and clk_io, each within 5% | 370.9 / 407.4 / 404.3 ps (clk_dfe 3.4 ps over its band) | own 11 |
| skew within a domain, data registers | <= 80 ps | 22.3 / 75.5 / 33.9 ps (clk_dfe / clk_trk / clk_io) | own 11 |
| skew at crossing register pairs | <= 80 ps | worst -64.7 ps over 19,816 pairs | own 11 |
| clock slew | <= 60 ps | 59.7 ps (TT) | signoff 11 |
| slew, capacitance, fanout | within the limits | met | signoff 11 |
| static IR drop per rail, SS, pad feed points | <= 3% | 3.39% on VDD (21.4 mV) | signoff 11 |
| power, workload, SS | none | 120.0 mW (macros 91.2 mW, estimate) | signoff 11 |
| utilization of the L-shaped core, routed | 54% (53 to 55%) | 54.03% | own 11 |
| die area | 49,700 to 50,600 um2 | 50,439 um2 | signoff 11 |
| SLVT share | <= 32% of cells | 26.18% | own 11 |
| routing | no router marker, no DRC beyond a stock block's | 0 router markers, 0 DRC markers | signoff 11 |
| scan chains | 8 chains, shift through every chain | 8 chains, 9,787 flops, all shift at their lengths on the final netlist | own 11 |
| sustained throughput | >= 8.0 products per beam per 10 clk_dfe cycles | 8.000 | bench |
| antenna sample to beam sample | <= 81.4 ns | 78.1 ns | bench |
| symbol end to new tracking words | <= 64 samples | 59.2 samples | bench |
| gate-level runs, synthesized and final netlist | every run passes | 24 of 24 | signoff 11 |
| line and branch coverage | >= 90% | 99.3% / 99.0% | coverage |
| mutants caught | 26 of 30 overall, 14 of 20 in control | 28 of 30, 16 of 20 | mutants |
| size | about 105,000 synthesized cells and 107,000 placed instances at four beams (corrected plan; the first estimate of 50,000 was two times low) | 105,331 synthesized cells, 106,115 placed standard cells | signoff 11 |
| sign-off in func and shift | SIGNOFF PASS | SIGNOFF OPEN: 26 pass, open ir and slack (runs/signoff.rst) | signoff 11 |

Figures that rest on the fakeram macros, whose Liberty is typical only, are
estimates, and so are the power and the drop, which take the macros'
power from the specification.

## What is closed and what is open

Closed:

- Full RTL at four beams, one module per file, with the bit-exact reference
  model in `model/` and its own tests; RTL frozen at `bd1a8c4`.
- Self-checking testbench from the specification: all 12 runs pass on the
  RTL and on both netlists, and match the model beat for beat.
- Constraints for both modes, floorplan, grid, placement, eight scan
  chains, clock trees and routing to GDS, with `signoff` run in full.
- Own scripts, each with a bad input that it must reject: floorplan and
  routed checks, four-state reset and clock-alignment runs on the RTL and
  on the routed netlist, scan shift through every chain, clock insertion
  and skew, SLVT share, routed utilization, the crossing table
  ([doc/crossings.rst](doc/crossings.rst)) and the hand-off LEF's pins.
- Routing and DRC clean on run 11; shift-mode hold between the trees and
  on the APB outputs met at the cause (scan delay cells matched to the
  divider path, pclk tree at clk_dfe's insertion).

Open (each is also in [signoff/pending](signoff/pending),
[doc/design_review.rst](doc/design_review.rst) or [runs/](runs/README.rst)):

- Static drop on VDD 3.39% at a weight macro (run 10: 2.82% at the same
  column of macros, with the via stacks that broke the DRC deck). The cause
  is not found yet; an early drop run with the macro powers alone does not
  show it, and two M7 strap variants changed that run little
  ([runs/run11.rst](runs/run11.rst)).
- Shift-mode hold at one endpoint, scan_in[1] into a loop-control scan
  flop, -4.9 ps at FF. The repair at global route ran with both corners
  loaded, whose input-delay reference differs from sign-off's at FF; it
  needs that session at FF alone. A repair after routing costs a full
  detailed route here (`make eco` only checks both modes on run 11).
- clk_dfe's mean insertion is 370.9 ps, 3.4 ps over its band; the
  divided clocks are in theirs.
- Size: about twice the first estimate; the corrected planned size is
  about 105,000 synthesized cells and 107,000 placed instances at four beams.
- Mutants: seven survivors of signoff's draw, five of them now caught by
  RTL-only bench assertions (`make bench-units`), each explained in
  [runs/mutants.rst](runs/mutants.rst).
- Timing loop: a positive mu is under-corrected (review S8); the model's
  convergence test is kept as an expected failure.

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
| `make signoff` | from a clean checkout: the flow to global route, the shift- and func-mode repair at global route, detailed route, the routed check (`make eco`), GDS, the hand-off views, `signoff run` in full and the own checks with their bad inputs (its parts were run one by one on run 11, not yet as one target) |
| `make views` | GDS, abstract LEF, netlist, per-corner Liberty and SPEF, and both modes' constraints into `build/views`, one corner a session (run on run 10: clock-to-output of apb_prdata[0] 187 ps slow, 106 ps fast) |
| `make redo-cts`, `redo-grt`, `redo-route`, `redo-final` | one stage again from the saved database before it |
| `make grt-repair` | hold repair in shift, then setup and hold in func, on the global-routed database before detailed routing |
| `make eco` | the same repair on the routed database with extracted parasitics; any change costs a full detailed route (run11.rst) |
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
