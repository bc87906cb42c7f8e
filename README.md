# ULBF uplink beam combiner

ULBF combines the eight antenna streams of one 100 MHz FR2 carrier (122.88 Msps)
into four beams, and corrects each beam's timing and frequency from its own
cyclic-prefix correlation: a Farrow resampler, an NCO derotator and a
1,024-lag correlator on a shared tracker, with per-beam loop filters that
update once a symbol. It is one flat level, `ulbf`, in ASAP7 at 1228.8 MHz,
with 20 SRAM macros, taken through ORFS with the team's own floorplan, grid,
scan and pin scripts.

![routed layout](runs/routed.png)

The picture shows the routed block of run 10, signal wires only: the notch
in the north-east is kept free for the framer, the twelve tracking macros
sit along the north edge and the north part of the west edge, and the
eight weight macros face their MACs in the west-centre.

**Status: not signed off.** The full-size design is routed to GDS (run 10)
and `signoff run` has been made on it in full, in both modes. The first
run gave `SIGNOFF FAIL` (22 checks passed, 7 failed); with the unread APB
inputs listed and the figures recorded, the repeat gives `SIGNOFF OPEN`:
23 checks pass, and the 5 that fail are on the pending list. Functional-mode
setup is met at every corner; the misses are shift-mode hold, three functional hold endpoints,
slew at 40 pins, two router markers and 368 DRC markers of the power
grid's via stacks. Each stands in [signoff/pending](signoff/pending) with
its figure. The RTL is frozen ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).

## Targets and results

The routed figures come from run 10 of [runs/README.rst](runs/README.rst):
the RTL of commit `bd1a8c4`, placed, clock-tree and global-routed as run 8,
detail-routed with the macros moved onto the M4 tracks. *signoff 10* is
`signoff run signoff/ulbf.toml` in full on that GDS
([runs/signoff.rst](runs/signoff.rst)); *own 10* is the project's own
scripts on the same database (`make clock-check slvt-share utilization
crossings scan-shift check-routed`). *bench*, *coverage* and *mutants* are
signoff's checks of those names within *signoff 10*.

| target | limit | measured | run |
|---|---|---|---|
| setup, func, SS / TT / FF, extracted, 5% OCV | >= 0 | +51.4 / +173.2 / +224.1 ps | signoff 10 |
| hold, func, SS / TT / FF | >= 0 | +13.4 / +8.9 / -2.9 ps (3 endpoints at FF) | signoff 10 |
| setup, shift, SS | >= 0 | +807.1 ps | signoff 10 |
| hold, shift, SS / TT / FF | >= 0 | -206.8 / -144.5 / -118.2 ps (35 apb_prdata outputs; 618 register endpoints at SS, worst -68.3 ps) | signoff 10 |
| crossing table, func | no negative slack | every group positive, worst hold +1.3 ps (clk_trk to clk_io, FF) | own 10 |
| crossing table, shift hold between trees | no negative slack | -47.2 ps (clk_dfe to clk_io, SS) | own 10 |
| mean insertion delay, SS | 350 ps clk_dfe, 420 ps clk_trk and clk_io, each within 5% | 323.7 / 368.8 / 372.5 ps | own 10 |
| skew within a domain, data registers | <= 80 ps | 30.9 / 80.3 / 40.6 ps (clk_dfe / clk_trk / clk_io) | own 10 |
| skew at crossing register pairs | <= 80 ps | worst -72.0 ps over 19,816 pairs | own 10 |
| clock slew | <= 60 ps | 62.3 ps at one pin (TT) | signoff 10 |
| static IR drop per rail, SS, pad feed points | <= 3% | 2.82% (17.8 mV) | signoff 10 |
| power, workload, SS | none | 120.1 mW (macros 91.1 mW, estimate) | signoff 10 |
| utilization of the L-shaped core, routed | 54% (53 to 55%) | 53.72% | own 10 |
| SLVT share | <= 32% of cells | 25.98% | own 10 |
| routing | no router marker, no DRC beyond a stock block's | 2 router markers; 368 DRC markers (M6.W.2, V7.M7.EN.1) | signoff 10 |
| scan chains | 8 chains, shift through every chain | 8 chains, 9,787 flops, all shift at their lengths on the final netlist | own 10 |
| sustained throughput | >= 8.0 products per beam per 10 clk_dfe cycles | 8.000 | bench |
| antenna sample to beam sample | <= 81.4 ns | 78.1 ns | bench |
| symbol end to new tracking words | <= 64 samples | 59.2 samples | bench |
| gate-level runs, synthesized and final netlist | every run passes | 24 of 24 | signoff 10 |
| line and branch coverage | >= 90% | 99.3% / 99.0% | coverage |
| mutants caught | 26 of 30 overall, 14 of 20 in control | 28 of 30, 16 of 20 | mutants |
| placed instances | about 50,000 | 106,702 (105,331 synthesized cells) | signoff 10 |
| die area | none until the goal at freeze | 50,840 um2 routed; 50,586 um2 at 54% of the L | own 10 |
| sign-off in func and shift | SIGNOFF PASS | SIGNOFF OPEN: 23 pass, 5 open (routing, drc, slack, clocks, electrical) | signoff 10 |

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
  routed checks, four-state reset and clock-alignment runs, scan shift
  through every chain, clock insertion and skew, SLVT share, routed
  utilization and the crossing table ([doc/crossings.rst](doc/crossings.rst)).

Open (each is also in [signoff/pending](signoff/pending),
[doc/design_review.rst](doc/design_review.rst) or [runs/](runs/README.rst)):

- Shift-mode hold between the trees (review R11) and on the APB outputs,
  three functional hold endpoints, slew at 40 pins and one clock pin: a
  repair on the routed database (`make eco`, written, not yet run).
- The grid's M5-to-M8 via stacks break M6's maximum width (364 markers)
  and V7's enclosure (4): the grid needs M7 straps between M6 and M8.
- Two router markers under the abutting west delay-line macros; the
  macros also need to be placed on the M4 track rows by the floorplan
  itself, which the detailed-route hook does for now
  ([runs/detailed_route.rst](runs/detailed_route.rst)).
- The trees' mean insertion is 7 to 12% under target with extracted
  parasitics, and clk_trk spreads over 80.3 ps.
- Size: about twice the planned 50,000 instances (runs/place_first.rst).
- Mutants: six survivors, each explained in [runs/mutants.rst](runs/mutants.rst).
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
| `make signoff` | from a clean checkout: the flow to GDS, the hand-off views, `signoff run` in full and the own checks with their bad inputs (written; its parts were run one by one on run 10, not yet as one target) |
| `make views` | GDS, abstract LEF, netlist, per-corner Liberty and SPEF, and both modes' constraints into `build/views`, one corner a session (run on run 10: clock-to-output of apb_prdata[0] 187 ps slow, 106 ps fast) |
| `make redo-cts`, `redo-grt`, `redo-route`, `redo-final` | one stage again from the saved database before it |
| `make eco` | timing and slew repair on the routed database (written, not yet run) |
| `make check-floorplan`, `check-routed` | floorplan, pin, macro, supply, layer and scan targets on the placed or routed database |
| `make scan-shift`, `clock-check`, `slvt-share`, `utilization`, `crossings` | the own scripts on the final netlist and database; `scan-shift-fault`, `clocks-fault` and `crossings-fault` run their bad inputs, which must fail |
| `make fourstate` | the two four-state simulations |
| `python3 tests/cases/generate.py` | regenerates the test cases from the model |

CI runs `.ci/run`, which calls `make ci`.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its clocking, resets, arithmetic, latency, size and floorplan.
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of every contention case.
- [doc/design_review.rst](doc/design_review.rst): findings against the plan, their fixes and cover.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
