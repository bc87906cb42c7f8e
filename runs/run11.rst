Run 11: outline, grid, trees and shift-mode hold
================================================

Run 11 starts again from synthesis of the frozen RTL (commit bd1a8c4) with
one new floorplan, a new grid, new clock-tree steps and a shift-mode hold
repair at global route.  Each change answers a miss of run 10.

1. Outline and macros
---------------------

The die is 224.532 x 224.64 um (50,439 um²), inside the specification's
49,700 to 50,600 um²; its derivation is in floorplan_size.rst.  The
floorplan check on the placed database read::

   PASS utilization      L core 39449 um2, cells 13209 um2, macros 7556 um2,
        utilization 52.64%, projected routed 54.47% (band 52-56%)

The macro script now puts every macro on a row that centres its signal
pins on the M4 tracks.  It reads the track grid of the floorplan and the
pins' height in the macro's LEF, and moves each macro down to the nearest
such row (at most one 48 nm pitch).  Run 10 needed a hook before detailed
routing that moved the macros and rebuilt the grid; that hook is gone.
Macros stacked one above the other (the two west rows of delay-line
macros, and each pair of weight macros) keep a gap of 1.08 um, which the
2 um row halo keeps free of cells.  Run 10's two M4 spacing markers stood
where the delay0 macros abutted the delay1 macros.  The floorplan log
reads::

   [INFO FLW-0928] 20 macros on the M4 track rows, stacks at least 1.032 um apart

2. Grid
-------

Run 10's grid reached M8 from the M5 straps by via stacks through M6 and
M7.  The stacks left M6 pads 1.6 um tall, over the deck's 0.64 um width
limit (364 M6.W.2 markers), and M7 pads short of the V7 enclosure (4
V7.M7.EN.1).  The grid now has vertical M7 straps of 0.544 um, a width of
the layer's width table, on the 5.4 um pitch of M5 and M6.  M6 joins M7
and M7 joins M8 with a cut pitch of 0.078 um, as M5 joined M8 before.
Global routing used 1.40% of M7 for signals (0.84% in run 10), with no
overflow on any layer.

3. Clock trees
--------------

3.1 Offset of the estimate.  The tree step sets each clock's mean
insertion from placement parasitics.  On run 10's routed database the
placement estimate and the extracted SPEF gave the following means at the
slow corner, in ps.

=======  =========  =========  ======
clock    placement  extracted  offset
=======  =========  =========  ======
clk_dfe  353.2      323.6      29.6
clk_trk  398.0      368.7      29.3
clk_io   395.0      372.4      22.6
pclk     99.6       97.0       2.6
=======  =========  =========  ======

The targets are now the extracted aims (360 ps for clk_dfe, 406 ps for the
divided clocks) plus these offsets: 389, 435 and 429 ps.  clk_dfe sits near
the top of its band and the divided clocks near the bottom of theirs, 46 ps
apart, which keeps the crossing pairs inside 80 ps.

3.2 clk_trk spread.  In run 10 the latest clk_trk registers
(u_tracker/u_correlator/sample_2, 429 ps against a mean of 369 ps) hung on
leaves of one tree buffer that drove 26 leaves (82 fF, 62 ps of slew at
SS), and each of those leaves took 82 ps instead of about 35.  The old
step had upsized such star buffers and their late leaves, which only added
input load.  A star is now split: its leaves are sorted along its longer
side and taken in groups of at most nine, each group after the first with
a copy of the star buffer fed from the star's input.  Run 11 split 19 stars
with 21 copies.  Register groups more than 25 ps early or late (35 ps
before) are balanced as before.

3.3 Clock slew.  Clock drivers whose register pins see more than 65 ps at
the slow corner are upsized, or split when at the largest size, in up to
three rounds: 7 upsized and 1 split, 5 still over 65 ps at SS.

3.4 pclk.  In shift, the APB outputs are timed against the mean arrival of
scan_clk at every register, and run 10's pclk tree (97 ps) launched
apb_prdata 207 ps too early.  pclk is asynchronous in func and its port
budgets follow its own tree, so its insertion is free there.  Its tree now
gets root delay buffers toward 365 ps (356 ps reached with 12 buffers).

The tree step reported::

   [INFO FLW-0954] clk_dfe: 6 root delay buffers, root BUFx4_ASAP7_75t_SL, mean insertion 392.5 ps (target 389)
   [INFO FLW-0954] clk_trk: 3 root delay buffers, root BUFx5_ASAP7_75t_SL, mean insertion 435.7 ps (target 435)
   [INFO FLW-0954] clk_io: 4 root delay buffers, root BUFx5_ASAP7_75t_SL, mean insertion 428.8 ps (target 429)
   [INFO FLW-0954] pclk: 12 root delay buffers, root BUFx4_ASAP7_75t_SL, mean insertion 356.0 ps (target 365)

4. Shift-mode hold
------------------

4.1 Cause.  In func the clk_trk and clk_io trees start behind the clk_dfe
mux by the early branch, the divider's clock-to-output and their own mux.
In shift scan_clk reaches them through the clock unit's two scan delay
cells instead.  Read at the muxes' outputs on run 10's tree database, the
divided roots stood behind clk_dfe's root by 89.1 ps in func but 197.4 ps
in shift at SS (47.7 and 74.2 ps at FF).  In shift the divided trees were
thus about 108 ps later than in func at SS, and the same data paths that
met hold in func (+13.4 ps) missed it in shift (-68.3 ps).  The launch and
capture clock paths of the worst pair in run 10 show the same: the
capture side in shift runs through the two HB4xp67 cells (about 170 ps at
SS) where func has the divider path.

4.2 Fix at the cause.  After the trees are built and their roots set, the
tree step gives the two delay cells the masters whose delay comes closest
to the divider path at both corners, from 15 buffer and delay cells in
three thresholds.  Each master is timed on both cells (about 25 s a
timing update), and a mixed pair is judged by the mean of its two masters.
The divided clocks' source latency, set for the slow corner's repair, is
lifted while the offsets are read; the first attempt left it set, read
the fast corner's func offset as 85 ps and kept the HB4 cells.  Run 11
chose HB4xp67_ASAP7_75t_R and HB4xp67_ASAP7_75t_SL::

   [INFO FLW-0964] slow corner: divided roots behind clk_dfe's by 77.6 ps in func, 116.7 ps in shift with HB4xp67_ASAP7_75t_R + HB4xp67_ASAP7_75t_R, 80.9 ps with HB4xp67_ASAP7_75t_R + HB4xp67_ASAP7_75t_SL
   [INFO FLW-0964] fast corner: divided roots behind clk_dfe's by 40.0 ps in func, 43.5 ps in shift with HB4xp67_ASAP7_75t_R + HB4xp67_ASAP7_75t_R, 33.1 ps with HB4xp67_ASAP7_75t_R + HB4xp67_ASAP7_75t_SL

The RTL is unchanged: the cells' count stays two, and only their
thresholds change in the flow.

4.3 Repair of what remains.  The flow's own repair runs with the flow's
constraints, in which the divided clocks stop scan_clk at their mux
outputs, so it never sees shift paths between the trees.  ``make
grt-repair`` therefore repairs hold on the global-routed database in a
session with the shift-mode constraints, and then setup and hold in func
again, before detailed routing.  Its log read, in ps::

   eco shift before   worst slack min -1.93, tns min -11.85 (168 endpoints)
   eco shift after    worst slack min 10.06 (160 cells added)
   eco func before    worst slack max -13.37, worst slack min 10.00
   eco func after     worst slack max 0.46, worst slack min 10.00 (1 cell)

The table compares the shift-mode hold of run 10 at sign-off with run 11
at global route before this repair.

=============================  =================  ====================
figure                         run 10, sign-off   run 11, global route
=============================  =================  ====================
worst shift hold, registers    -68.3 ps (SS)      -1.93 ps (both)
endpoints missing shift hold   618 (SS)           168
worst shift output hold        -206.8 ps (SS)     none missing
=============================  =================  ====================

5. Detailed route
-----------------

Detailed routing took 50 minutes at 8 threads and ended clean::

   [INFO DRT-0199]   Number of violations = 28097.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 86.      (iteration 3)
   [INFO DRT-0199]   Number of violations = 0.

6. Repair on the routed database
--------------------------------

``make eco`` runs the same script on the detail-routed database, with
extracted parasitics read through a SPEF for each corner.  It was first
tried on run 10's routed database in func: setup read +51.36 ps and hold
-3.14 ps before repair (sign-off +51.4 and -2.9 ps), and the repair added
3 slew buffers and 68 hold buffers (hold +5.0 ps).  Two faults were found
and fixed: ``sta::corners`` does not exist in this OpenROAD (the corners
now come from CORNERS), and the kit's filler and decap cells are of class
CORE, which ``remove_fillers`` leaves in place, so the 71 new cells found
no room (DPL-0036); they are now removed by name.  The detailed route that
followed did not stay incremental: it assigned tracks to every net, grew to
40 GB, reported 1,089,820 violations a third of the way through its first
iteration and stopped on ``DRT-0206 checkConnectivity error``.

On run 11 the func session read setup +19.41 ps and hold +2.40 ps, and the
shift session (both corners loaded) hold +5.61 ps, with no slew or
capacitance violation.  With the hold margin of 5 ps then set, the func
session added 3 hold buffers, and its detailed route again took up every
net (20 GB a tenth of the way through); it was stopped.  The margin is now
1 ps, under which run 11 needs no change, so ``make eco`` only checks both
modes there.  A repair that adds cells after routing costs a full detailed
route here and is not part of this run.

7. Sign-off
-----------

``signoff run signoff/ulbf.toml`` in full on run 11 took 22 minutes with 8
jobs::

   SIGNOFF FAIL ulbf (not signed off): 22 passed; failed: routing, ir, drc,
   slack, clocks, electrical, record

routing, drc, clocks and electrical failed only on their pending rows of
run 10, under which nothing fails any more, and record on run 10's recorded
slacks.  The two real misses are:

   fail hold/shift/FF: -0.00489 ns (at least 0), scan_in[1] to
        u_loop_ctrl/g_beam[0].inc_q[28]$_SDFFE_PP0P_/SI; 1 of 20710 endpoints miss
   fail drop/VDD: 3.3938 % (at most 3), 21.4 mV at
        g_beam[2].u_weight_bank/u_sram_bank1/u_macro (93.075, 57.456)

The scan-input miss comes from the input delay, which counts from a
reference register near the mean of scan_clk; sign-off picks it with FF
alone, 44 ps ahead of the capture register, while the repair at global
route had both corners loaded and read the path at +10 ps.  The drop rose
from 2.82% in run 10, while the average fell from 2.13 to 1.67 mV.  In
both runs the worst nodes are the VDD pins of the weight macros at x =
93.075 um: run 10 read 17.8 mV at beam 2's bank 0, run 11 reads 21.4 mV at
beam 2's bank 1 and 15.6 to 16.5 mV at the next three.  The cause is not
found yet.  The early drop run with the macro powers alone, on run 11's
placed database, reads 1.09% on VDD and 1.75% on VSS, and two grid variants
tried on the same database change it little: M7 straps at half the pitch
1.07% and 1.70%, and M7 straps of 0.288 um every 2.16 um in the macro grid
1.08% and 1.78%.  That model does not show the miss, so the next step is
the drop map of the full run around beam 2's weight macros (pdngen removed
no via there).
The pending list was brought to these figures and a second
full run with ``--record`` wrote runs/signoff.csv (runs/signoff.rst).

The following table compares the two runs at sign-off.

==============================  =====================  =====================
figure                          run 10                 run 11
==============================  =====================  =====================
die                             50,840 um²             50,439 um²
setup, func, SS / TT / FF       +51.4 / +173.2 / +224.1  +19.5 / +142.1 / +195.9 ps
hold, func, SS / TT / FF        +13.4 / +8.9 / -2.9    +15.1 / +11.9 / +2.4 ps
hold, shift, SS / TT / FF       -206.8 / -144.5 / -118.2  +9.7 / +1.3 / -4.9 ps
shift hold endpoints missing    618 (SS)               1 (FF)
router markers                  2                      0
DRC markers                     368                    0
clock slew, TT                  62.3 ps                59.7 ps
electrical slew misses          40 (FF)                0
static drop, VDD, SS            2.82%                  3.39%
power, workload, SS             120.1 mW               120.0 mW
routed utilization of the L     53.72%                 54.03%
SLVT share                      25.98%                 26.18%
==============================  =====================  =====================

8. Own scripts
--------------

The own scripts on run 11's final database read:

============================  ===========================================  ======
check                         figure                                       result
============================  ===========================================  ======
clock insertion, SS           370.9 / 407.4 / 404.3 ps (clk_dfe, trk, io)  fails on clk_dfe (band to 367.5)
skew within domains           22.3 / 75.5 / 33.9 ps                        passes
skew at crossing pairs        worst -64.7 ps over 19,816 pairs             passes
crossing table                no negative slack, func and shift, SS, FF    passes
scan shift                    8 chains, 9,787 flops                        passes
SLVT share                    26.18%                                       passes
routed utilization            54.03%                                       passes
routed floorplan check        all checks                                   passes
============================  ===========================================  ======

clk_dfe's mean is 3.4 ps over its band.  Global route read 405.0 ps, 34 ps
above extraction, where the targets allowed for 40 ps.  The routed
floorplan check at first found 245 wires in the notch: it placed the notch
at the fractions of the die (123.55 um) where the floorplan rounds it to
whole rows (123.66 um), so it counted wires under the notch's edge.  The
check now rounds as the floorplan does.
