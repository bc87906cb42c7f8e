Run 12: weight-macro grid, clk_dfe target, shift hold by corner
===============================================================

Run 12 is the first `make signoff` as one target from a clean checkout
(build/ empty), started at commit 44d22d6.  It takes the frozen RTL from
synthesis to GDS, repairs at global route and on the routed database,
builds the hand-off views and runs `signoff run` in full with every own
script.  Three changes answer the misses of run 11, and two fix the
hand-off views.

1. Static drop at the weight macros
-----------------------------------

1.1 Cause.  Run 11's full drop analysis (signoff's own script, pad feed
points) read its worst VDD node at the centre of a weight macro::

   g_beam[2].u_weight_bank/u_sram_bank1/u_macro,VDD,M1,93.0750,57.4560,0.608619

All eight weight macros (fakeram7_64x21, 5.51 x 11.2 um, 4.93 mW each on
the workload) were the eight worst nodes, 13.6 to 21.4 mV, while no
standard cell dropped more than 9.4 mV.  The early drop run, which loads
only the macros and spreads their power differently, never showed it.

The same script was run again on run 11's final database, once with the
resistor network written out (write_pg_spice) and once with the branch
currents (-em_outfile).  Joining the two gives the drop on every branch.
Inside the worst macro the current took this path:

======================  ============  ========  ===================
branches                worst current  worst IR  all current through
======================  ============  ========  ===================
M4 rails (0.096 um)     0.63 mA       6.6 mV    26 branches
V4, M4 to M5            0.88 mA       5.2 mV    39 cuts
M5 macro straps         1.18 mA       3.6 mV    3 straps
V5, M5 to M6            3.01 mA       2.2 mV    3 vias, 7.83 mA
M6 strap (0.288 um)     2.93 mA       5.4 mV    1 strap
======================  ============  ========  ===================

The macro grid's M5 straps (0.12 um, one every 2.16 um a rail) ran from
y = 52.46 to 61.68 um inside the macro, and the core's VDD M6 straps lay
at y = 51.66, 57.06 and 62.46 um.  Only the middle one crossed the M5
straps, so the macro's whole 7.83 mA left through three V5 vias onto one
M6 strap, and along it through 2.85 ohm a segment to the M7 straps 1.3 to
3.5 um away.  The core grid's M5 straps stop at the macro's halo, and
nothing else joined the macro to M6.

1.2 Fix.  The weight macros get a grid of their own (flow/pdn.tcl,
grid `weights`): M5 at the core width (0.216 um) every 2.16 um, M6 every
2.16 um and M7 every 2.7 um, with the same widths, spacings and cut
pitches as the core grid.  The other macros keep their grid.  On run 11's
routed database, with the grid rebuilt by pdngen and the same sign-off
script, the worst node read:

=============================  ========  ========
grid                           VDD       VSS
=============================  ========  ========
run 11                         21.4 mV   15.7 mV
M5 0.216 um, M6 2.16 um        13.6 mV   not run
weights grid (committed)       10.9 mV   8.2 mV
weights grid, M5 0.12 um       12.9 mV   not run
=============================  ========  ========

10.9 mV is 1.73% of 0.63 V.  The worst node stays at a weight macro.

1.3 Rules.  The KLayout deck that sign-off uses was run on a window
around the weight-macro column (x 84 to 102 um, y 6 to 162 um), streamed
from run 11's database without signal wires, once with run 11's grid and
once with the new one.  Outside the deck's AUX categories the marker
counts were equal in every category, so the new straps add no rule
violation there.  The full DRC run of sign-off judges the routed GDS.

2. clk_dfe insertion
--------------------

Run 11 read clk_dfe 370.9 ps extracted, 3.4 ps over its band of 332.5 to
367.5 ps, for a tree target of 389 ps.  The target is now 382 ps.  The
divided clocks' targets stay, so the designed offset between the domains
grows by 7 ps and the worst crossing-pair skew (64.7 ps in run 11) is
expected near 72 ps, inside the 80 ps limit.

3. Shift-mode hold at FF
------------------------

Run 11 left one shift-mode hold miss, -4.9 ps at FF, from scan_in[1] into
a loop-control scan flop.  The scan inputs' delays refer to the mean
clock arrival of a register.  With both corners loaded in the repair
session, that reference is not the one that sign-off reads at FF alone,
so the repair at global route saw the endpoint as met.  The shift
session of `make grt-repair` (and of the routed `make eco`) now runs once
at FF alone and once at SS alone.  In run 12 the FF session read::

   eco shift before
   worst slack min -2.23
   [INFO RSZ-0046] Found 180 endpoints with hold violations.
   eco shift after
   worst slack min 10.01

and the SS session then found no hold miss (+31.8 ps).

4. Routed repair stage
----------------------

4.1 EST-0104.  `make signoff` stopped in the routed ECO stage.  Its shift
session at FF alone read hold met (+4.98 ps) and then stopped::

   [ERROR EST-0104] inconsistent parasitics state
   Error: eco.tcl, 142 EST-0104

repair_timing -hold raised it with one corner loaded on the routed
database, with nothing to repair.  The session now calls it only where
hold is missed (commit 9cfdc9e).

4.2 Supply nets counted as changed.  Run again, the same session changed
no cell but counted two nets to route again, so the detailed router
started, and it then worked on every net (451,015 vertical wires in track
assignment), whose wires the func session had lost (4.3).  The two nets
were VDD and VSS:
the filler cells are removed before the repair and placed again only
after the count, and the func session before it had connected their
supply pins.  Supply nets are now left out of the count (commit 999c799).
Run 11's routed ECO, stopped at 20 GB, had the same cause.

4.3 Detailed wires lost.  The routed database written by the func
session, which changed no cell, held 844,826 wire entries against
4,614,473 in the detailed router's database.  The first sign-off run of
run 12 read it as thousands of routing markers (27,654 Min_Area on M2)
and DRC markers (33,776 V1.M2.EN.2), and 11 shapes missing from the GDS.
Which step of the session drops the wires was not found in this run.
The stage now writes its input unchanged when it finds no negative slack
and no slew or capacitance miss, and stops with FLW-0976 otherwise, so
that a routed repair is never made by this path.  Run 12 was finished
from the detailed router's database (5_3_fillcell.odb), and its final
stage, views and sign-off were run by hand from there with the committed
scripts.

5. Hand-off views
-----------------

5.1 Timing models without wires.  flow/views.tcl extracted the
parasitics and wrote the SPEF, but never read it back, so the timer
wrote each Liberty model without wire delays.  Compared with the
database on run 11, the models' clock-to-output was up to 277.5 ps short
at SS (div_phase).  The script now reads its SPEF before the model is
written, and the same ports then agree within 7 ps.

5.2 Typical corner.  The views now include a typical Liberty model and
SPEF, each corner written in a session of its own.

5.3 Ports on the divided clocks.  OpenSTA's model writer relates an arc
only to a clock whose source is a port.  clk_trk and clk_io are created
on their clock muxes inside the block, so the ports timed on clk_io
(ant_, sc_ and beam_) get no arc in the Liberty models.  This is listed
in the integration notes, which give those ports' budgets against
clk_io's mean arrival; chip-level timing of those ports needs the
netlist and SPEF.

5.4 Model against database.  `make port-arcs` reads a few ports' timing
from the database with the view's SPEF, one corner a session, and
compares it with the models at the 10 fF output load.  On run 11 after
the fix of 5.1, at FF:

==============  ===============  ========  =====  ======
port            arc              database  model  diff
==============  ===============  ========  =====  ======
apb_prdata[0]   clock to output  347.8     343.4  -4.4
apb_pready      clock to output  350.6     335.3  -15.3
div_phase       clock to output  403.8     396.8  -7.0
beam_tdata[0]   clock to output  342.6     no arc
div_sync        setup            15.3      13.0   -2.3
apb_pwdata[0]   setup            -146.2    -160.4 -14.2
ant_tdata[0]    setup            -55.8     no arc
==============  ===============  ========  =====  ======

The setup figures of the database are taken without clock uncertainty,
which the model leaves to the chip level.  The model writer builds each
output table from the first arc of the port's driver, which explains
differences of 10 to 15 ps on some ports.  The release run's figures are
in release_1_0.rst.

6. Sign-off
-----------

The first `signoff run` in full on run 12 read the database that the
routed ECO stage had written (4.3), and failed routing, drc, lvs, ir and
slack.  The figures below are from the second, with `--record`, on the
database of the detailed router; it ends::

   SIGNOFF FAIL ulbf (not signed off): 26 passed; failed: ir, slack

ir fails only because the pending row of the VDD drop no longer has
anything under it (the row is now removed), and slack fails on
shift-mode hold at TT, which had no pending row (now added).  The
own scripts ran on the same database.

=========================================  ===========================  ===========================
figure                                     run 11                       run 12
=========================================  ===========================  ===========================
static drop VDD / VSS, SS                  3.39% / 2.49%                1.73% / 1.30%
setup, func, SS / TT / FF                  +19.5 / +142.1 / +195.9 ps   +27.3 / +160.0 / +212.0 ps
hold, func, SS / TT / FF                   +15.1 / +11.9 / +2.4 ps      +9.9 / +8.3 / +2.0 ps
hold, shift, SS / TT / FF                  +9.7 / +1.3 / -4.9 ps        +1.2 / -4.9 / -9.5 ps
clock slew, TT                             59.7 ps                      52.0 ps
mean insertion clk_dfe / clk_trk / clk_io  370.9 / 407.4 / 404.3 ps     359.9 / 398.3 / 405.0 ps
skew clk_dfe / clk_trk / clk_io            22.3 / 75.5 / 33.9 ps        30.3 / 52.8 / 31.9 ps
skew at crossing pairs                     -64.7 ps                     -67.3 ps
router and DRC markers                     0 / 0                        0 / 0
routed utilization of the L                54.03%                       54.07%
SLVT share                                 26.18%                       26.13%
power, workload, SS                        120.0 mW                     120.0 mW
=========================================  ===========================  ===========================

The drop and the clk_dfe insertion are closed.  Two misses remain:

- Shift-mode hold at the scan input scan_in[1] into
  u_loop_ctrl/g_beam[3].inc_q[28]/SI: -9.5 ps at FF (3 endpoints) and
  -4.9 ps at TT.  The input delay counts from the mean-arrival register
  that sign-off picks (u_loop_ctrl/g_beam[0].u_peak_search/
  early_magnitude[8], 255.8 ps at FF), 49 ps ahead of the capture
  register, and the path through four buffers takes 55 ps.  The repair at
  global route read +10.0 ps there after its FF session, and the routed
  check +5.0 ps, so both are 15 to 20 ps more optimistic than sign-off.
  The repair's shift margin is now 30 ps for the next run.  The sessions
  read the constraints before the parasitics, so the reference register
  may be chosen on other arrivals than sign-off's; that was not checked.
- clk_trk's mean insertion is 398.3 ps, 0.7 ps under its band, with its
  tree target unchanged from run 11 (407.4 ps there).  The target is now
  4 ps higher for the next run.

Not run on run 12: the routed repair (the stage now only checks), the
shift sessions of the routed check (the FF session read +5.0 ps before it
stopped, 4.1 and 4.2), and a second clean `make signoff` with the fixed
stage.
