Runs
====

Runs 1 to 3 went through the flow from a clean build folder, with the
settings committed alongside them.  Later runs start from the saved
database of the stage before the first one that changed.  Figures at
placement are from ``make check-floorplan`` and ``make place-report``, with
ideal clocks: setup at the slow corner and hold at the fast corner, worst
over the clocks.  Area is the utilization of the L-shaped core counting
cells, taps and macros.

The following table lists the runs.

===  ==================  ==========  ==========  ===========  ==========  =========  ========  ======  ===================
run  netlist             box (um)    stage       WNS          TNS         hold WNS   overflow  DRC     area
===  ==================  ==========  ==========  ===========  ==========  =========  ========  ======  ===================
1    full RTL, 4 beams   233.01      placement   -9.0 ps      -15.3 ps    -14.8 ps   0         n/a     48.82%, check fails
2    full RTL, 4 beams   225.504     placement   -7.2 ps      -18.9 ps    -7.0 ps    0         n/a     52.39%
3    full RTL, 4 beams   225.504     placement   +16.6 ps     0           -12.6 ps   0         n/a     51.56%
4    full RTL, 4 beams   225.504     placement   -18.9 ps     -39.0 ps    -6.4 ps    0         n/a     51.58%
5    final RTL, 4 beams  225.504     placement   +117.6 ps    0           -2.7 ps    0         n/a     52.24%
6    full RTL, 4 beams   225.504     clock tree  -65.3 ps     -107.7 ps   +8.4 ps    n/a       n/a     52.83%
6    full RTL, 4 beams   225.504     global rt.  -87.2 ps     n/a         n/a        0         n/a     stopped
7    final RTL, 4 beams  225.504     clock tree  +3.7 ps      0           +6.4 ps    n/a       n/a     53.62%
7    final RTL, 4 beams  225.504     global rt.  +24.2 ps     0           +9.8 ps    0         n/a     53.73%
8    final RTL, 4 beams  225.504     global rt.  +36.2 ps     0           +10.0 ps   0         n/a     53.72%
8    final RTL, 4 beams  225.504     detail rt.  n/a          n/a         n/a        n/a       n/a     stopped, DRT-0255
9    final RTL, 4 beams  225.504     detail rt.  n/a          n/a         n/a        n/a       1132    stopped
10   final RTL, 4 beams  225.504     sign-off    +51.4 ps     0           -206.8 ps  n/a       2+368   53.72%
11   final RTL, 4 beams  224.532     global rt.  +0.5 ps      0           +10.0 ps   0         n/a     n/a
11   final RTL, 4 beams  224.532     sign-off    +19.5 ps     0           -4.9 ps    n/a       0+0     54.03%
12   final RTL, 4 beams  224.532     global rt.  +7.5 ps      0           +10.0 ps   0         n/a     n/a
12   final RTL, 4 beams  224.532     sign-off    +27.3 ps     0           -9.5 ps    n/a       0+0     54.07%
13   final RTL, 4 beams  224.532     global rt.  +6.9 ps      0           +10.0 ps   0         n/a     55.42%, stopped
14   final RTL, 4 beams  224.532     global rt.  +7.5 ps      0           +10.0 ps   0         n/a     54.06%
14   final RTL, 4 beams  224.532     sign-off    +28.0 ps     0           +1.6 ps    n/a       0+0     54.06%
15   final RTL, 4 beams  224.532     sign-off    +28.0 ps     0           +1.6 ps    n/a       0+0     54.06%
16   release 1.1 RTL     224.532     global rt.  +8.8 ps      0           +10.0 ps   0         n/a     n/a
16   release 1.1 RTL     224.532     sign-off    +23.8 ps     0           -6.8 ps    n/a       0+0     54.28%
17   release 1.1 RTL     224.532     placement   +97.1 ps     0           -6.9 ps    0         n/a     n/a
18   release 1.1 RTL     224.532     global rt.  +11.0 ps     0           +10.0 ps   0         n/a     n/a
18   release 1.1 RTL     224.532     sign-off    +33.9 ps     0           -4.5 ps    n/a       0+0     53.91%
19   release 1.1 RTL     224.532     global rt.  +11.0 ps     0           +10.0 ps   0         n/a     n/a
19   release 1.1 RTL     224.532     sign-off    +30.8 ps     0           -1.7 ps    n/a       0+0     54.60%
19   release 1.1 RTL     224.532     sign-off    +30.8 ps     0           +1.5 ps    n/a       0+0     54.60%
===  ==================  ==========  ==========  ===========  ==========  =========  ========  ======  ===================

The worst setup clock is clk_trk in every run.  The worst hold is on
clk_dfe in run 1 and on clk_trk in runs 2 to 4.  Run 3 has newer RTL and the
macro-grid M5 straps.  Run 4 repeats placement on the floorplan of run 3
with the scan delay cells kept and the chains stitched.  DRC is n/a
because nothing is routed.

Run 5 is the flow part of ``make ci`` on a clean checkout of commit
13f2581 (the final RTL of this landing, with the scan chains of run 4),
followed by ``make place-report`` and ``make image``. Its worst setup is
clk_dfe at +117.6 ps (clk_io +173.8 ps, clk_trk +218.2 ps, pclk +351.4 ps);
the tracker's deeper pipeline gave clk_trk its margin. Its worst hold at ideal clocks is -2.7 ps on
one clk_dfe endpoint. It has 104,776 instances, 26.0% of them SLVT, and its
trial global route has no overflow (15.6% of M2 to M7 used).

Run 6 builds the clock trees (``make redo-cts``) and the global route
(``make redo-grt``) on the placed database of run 4, which has the RTL of
that run.  Its figures at the clock tree come from ``make stage-report``,
which reads each corner in a session of its own as sign-off does; with
both corners loaded the divided clocks' latency is wrong (clock_tree.rst).
The global route had no overflow (16.1% of M2 to M7 used), and the hook's
repair stopped on a dont_touch net (``ODB-0373``) with setup at -87.2 ps on
``div_phase``.

Run 7 synthesizes and places the final RTL again (as run 5) and builds the
trees and the global route on it.  Setup and hold are met at both stages,
and every crossing is within 80 ps of skew; at the global route clk_dfe's
mean insertion is 372.8 ps, 6.5% over its target, and clk_trk spreads over
97.6 ps (global_route.rst).

Run 8 repeats the tree and the global route of run 7 with lower latency
targets and the late leaves upsized.  At the global route every clock's
mean insertion is inside its band (clk_dfe 363.7 ps, clk_trk 409.5 ps,
clk_io 408.0 ps), and clk_trk's spread is 89.1 ps, still over 80 ps.

Runs 8 to 10 route the global route of run 8 in detail
(detailed_route.rst).  The router stopped on unreachable macro pins in
run 8, and stalled at 1,132 violations at the macro pin columns in run 9.
Run 10 moves the macros onto the M4 track rows before routing and rebuilds
the grid over them; the router ended with 2 violations after 64
iterations (78 minutes, 34.8 GB), and the flow went on to fill, the final
report and GDS.  Its figures are from ``signoff run`` in full
(signoff.rst): WNS is functional setup at SS, hold is the worst over both
modes (shift-mode output hold at SS; functional hold is -2.9 ps at FF),
and DRC is the router's 2 markers and the deck's 368.  Area is the
routed utilization of the L core without fill.

The records are as follows.

- floorplan_size.rst: the die size from the placed netlist (runs 1 and 2).
- place_first.rst: cells per unit, the placed estimate against the number
  of beams, and the timing of run 3.
- ir_early.rst: the early drop runs that sized the straps.
- grid_connect.rst: the grid error between M6 and M8, and its fix.
- scan_stitch.rst: the scan delay cells lost in placement, and the chains
  (run 4).
- clock_tree.rst: the tree builder's faults, insertion delay and skew, and
  repair with both corners loaded (runs 6 and 7).
- global_route.rst: repair with global-route parasitics, one corner at a
  time (runs 6 to 8).
- detailed_route.rst: the router's stops on the macro pins and the move of
  the macros onto the M4 tracks (runs 8 to 10).
- signoff.rst: the full sign-off run on run 10, with runs/signoff.csv.
- rtl_freeze.rst: the RTL freeze and the die area at 54% utilization.
- run11.rst, run12.rst, run14.rst and run15.rst: the runs to GDS on the locked
  outline; run13.rst: the stopped run 13 and the clock-gate cause of the
  shift-mode miss.
- The routed picture is routed.png (``make image-routed``), of run 14;
  run 15's database gives the same picture pixel for pixel.

The floorplan check's bad inputs are in tests/cases/floorplan_*.tcl.
``make check-floorplan-cases`` runs each on the placed database and fails
unless the check rejects it for the reason that its ``# expect:`` line
names.  On run 3 all four were rejected.

placed.png shows run 5.

Run 11 synthesizes the frozen RTL again and takes it to GDS on the outline
of the specification's limit (224.532 x 224.64 um), with the macros on the
M4 track rows, M7 straps in the grid, new tree steps and a shift-mode hold
repair at global route (run11.rst).  Its global-route row is the repair
session's own report with both corners loaded.  Detailed routing took 50
minutes and ended with no violation.  Sign-off in full gives SIGNOFF FAIL
with routing, drc, clocks and electrical now passing; the one shift-mode
hold endpoint (-4.9 ps at FF) and the VDD drop (3.39%) stay open, and its
first run also failed on pending rows that no longer fail and on the
record of run 10.  With the pending list brought to run 11, the recorded
run ends SIGNOFF OPEN (26 pass, ir and slack open).

Run 12 is the first ``make signoff`` from a clean checkout (run12.rst).
It adds a power grid of their own to the weight macros, lowers clk_dfe's
tree target and repairs shift-mode hold at global route one corner at a
time.  The target stopped in the routed ECO stage (EST-0104), whose func
session had also written a database without most of its detailed wires;
the run was finished by hand from the detailed router's database with
the committed final-stage, views and sign-off steps.  Its global-route row
is the func repair session's report (slow-corner latency for setup), and
its sign-off row gives functional setup at SS and the worst hold over both
modes (shift mode at FF; functional hold is +2.0 ps at FF).

Run 13 is ``make signoff`` from a clean checkout of 8c3e074 with a 30 ps
shift-mode hold margin.  It was stopped in detailed routing: the margin
added 5,450 buffers and took the L core to 55.42%, over its band, and a
diagnostic on its global-routed database found run 12's miss behind a
clock gate that the flow's shift sessions left unclocked (run13.rst).
Its global-route row is the func repair session's report.

Run 14 is ``make signoff`` from a clean checkout of cd5ab0d, with the
shift sessions clocking the gated registers and a 10 ps shift margin
(run14.rst).  The target ran through without a stop: no overflow at
global route, no violation after detailed routing, nothing to repair at
the routed check.  Its sign-off row gives functional setup at SS and the
worst hold over both modes (shift mode at FF, +1.6 ps; functional hold
is +1.7 ps at FF).  Sign-off inside the target failed only on two pending
rows with nothing left under them; after their removal the runs on the
same database give SIGNOFF PASS (signoff.rst, release_1_0.rst).

Run 15 is ``make signoff`` from a clean checkout of 47adee3, with
signoff/pending empty and the flow inputs of run 14 (run15.rst).  Its
final database is run 14's bit for bit, so its row repeats run 14's;
this time the target's own ``signoff run`` ends SIGNOFF PASS and the
target exits with status 0.

Run 16 is ``make signoff`` from a clean checkout of bdd36d0, the first
RTL of the timing-loop change for release 1.1, on the floorplan,
constraints and flow of release 1.0 (run16.rst). It routed without
overflow or router violation, but the routed check found 11 slew misses
and stopped (FLW-0976), and sign-off read hold misses of up to 6.8 ps at
three port endpoints, a clock-pin slew of 79.5 ps on one tracker leaf and
clk_trk's data-register skew at 87.7 ps. Its sign-off row gives
functional setup at SS and the worst hold over both modes (functional, FF).

Run 17 places the RTL of d6ab2f3 (the clamp at +-1024 and the ingress
without its commit cycle) at 4 threads, with ``make place`` and
``make place-report`` in a worktree. Setup at SS with ideal clocks is met
on every clock (clk_trk +97.1 ps, clk_dfe +105.1 ps, clk_io +174.5 ps).
At 4 threads the placement differs from an 8-thread one, so its figures
are not comparable bit for bit with run 16's.

Run 18 is ``make signoff`` of the release 1.1 RTL at 8 threads with the
flow fixes for run 16's misses (run18.rst): the ports' hold margin, a
slew margin, leaf buffers split across macros and a second balance of
early groups at the tree, and the repairing routed ECO. It started on
768faee and, after the global-route repair stopped on a bug of
flow/eco.tcl, went on in the same build from 0ba818c, whose inputs to
the earlier stages are the same. The routed check started a repair that
was stopped in the detailed router's second iteration (eco_trial.rst), so the target went
on from the router's database. Sign-off passes everything but one
shift-mode hold endpoint at FF (-4.5 ps, scan_in[7]); its global-route
row is the func repair session's, with both corners loaded, and its
sign-off row gives functional setup at SS and the worst hold over both
modes (shift, FF). The own clock check fails on crossing-pair skew
(-92.5 ps).

Run 19 is the one layout of the release 1.1 RTL with the weight bank's
contention and the start words repaired (run19.rst), with clk_dfe's
crossing registers on late leaves. Its routed ECO repaired the func hold
miss and then stopped on EST-0104 in the shift session, so sign-off read
the detailed router's database: SIGNOFF FAIL on two hold endpoints at FF
(-1.7 ps func, -0.3 ps shift) and on the record of the moved figures.
Crossing-pair skew passes at -75.2 ps. The routed ECO of f052c4f was then
run again on the same router database, and it repaired both endpoints with
one hold buffer each (+1.1 ps func, +1.6 ps shift). The repaired database,
the second sign-off row of run 19, ends SIGNOFF PASS (29 passed) at
6d86963, and every own check passes.

The routed ECO trials on copies of run 16's and run 18's routed
databases are in eco_trial.rst.

