Sign-off of runs 10 and 11
==========================

``signoff run signoff/ulbf.toml`` was run in full on the routed GDS and
database of run 10, in both modes, at SS, TT and FF with extracted
parasitics.  It took 27 minutes with 8 jobs.  Its verdict::

   SIGNOFF FAIL ulbf (not signed off): 22 passed; failed: structure, routing,
   drc, slack, clocks, electrical, record; not applicable: frozen, antenna,
   rebuilt, levels, faults

Three of the seven failures were settled without touching the design.
``structure`` named three unread inputs (apb_paddr[1:0] and apb_penable),
which the interface leaves undecoded; they are now listed under
``[[allow]]`` with that reason.  ``record`` failed because runs/signoff.csv
did not exist yet.  A second full run with ``--record`` (26 minutes) wrote
it, with the same figures, and ended::

   SIGNOFF OPEN ulbf (not signed off): 23 passed; open: routing, drc, slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

The five open checks stand in signoff/pending with their figures.

Timing
------

The slack at each corner is listed in the following table, in ps.

=====  =====  =========  =========
mode   check  corner     slack
=====  =====  =========  =========
func   setup  SS         +51.4
func   setup  TT         +173.2
func   setup  FF         +224.1
func   hold   SS         +13.4
func   hold   TT         +8.9
func   hold   FF         -2.9
shift  setup  SS         +807.1
shift  hold   SS         -206.8
shift  hold   TT         -144.5
shift  hold   FF         -118.2
=====  =====  =========  =========

The functional hold miss is three write-data pins of the beam-3 delay-line
macro, by 6.95 ps in all.  In shift, 35 of the 113 output ports
(apb_prdata) miss hold against the scan_clk mean, since they are launched
from the short pclk tree, and 618 register endpoints miss at SS, 575 at TT
and 526 at FF, mostly from the clk_dfe tree into the later divided trees::

   fail hold/shift/SS: -0.068274 ns (at least 0), u_apb_regs/u_config/cfg_mu_init[61]$_SDFFE_PP0P_/QN
        to u_loop_ctrl/g_beam[3].integral_timing_q[13]$_SDFFE_PP0P_/D; 618 of 20710 endpoints miss

The flow's hold repair ran in the functional mode only, so none of these
paths had been repaired.  ``electrical`` finds 19 pins over the 0.32 ns
slew limit at SS and TT (worst 0.326 ns) and 40 at FF (worst 0.340 ns), and
``clocks`` one clock pin at 62.3 ps against 60 ps at TT.  All of these are
for a repair on the routed database (flow/eco.tcl, not yet run).

Layout
------

``routing`` finds the two M4 spacing markers that the router left, at the
lowest pins of the delay0 macros above the abutting delay1 macros.
``drc`` finds 364 ``M6.W.2`` markers (M6 wider than 640 nm across its
direction) and 4 ``V7.M7.EN.1``, all at the grid's M5-to-M8 via stacks,
whose M6 and M7 pads take the 1.6 um height of the M8 straps.  The stock
grid, which straps M7 between M6 and M8, has neither.  ``lvs`` passes with
the fakeram macros as black boxes (the kit has no LVS deck: metal and vias
were traced to the cells' pins).

Power and drop
--------------

The workload run gives 120.1 mW at SS, 91.1 mW of it in the macros, which
carry the specification's powers, so the figure is an estimate.  With the
supplies fed at the 400 VDD and 240 VSS points across the 16 um pads
(power.sources, 50 um sites), the worst static drop is 2.82% (17.8 mV),
under the 3% limit.

Not run or not applicable
-------------------------

``antenna`` is not applicable, since ASAP7 has no antenna rules.
``levels``, ``frozen``, ``rebuilt`` and ``faults`` have nothing to judge:
the block is flat, nothing is frozen, no view is committed, and no
project-specific fault is listed.

Run 11
------

The full run on run 11 (22 minutes, 8 jobs) gave ``SIGNOFF FAIL`` with 22
checks passing.  routing, drc, clocks and electrical failed only on their
run-10 rows in signoff/pending, under which nothing fails any more, and
record on run 10's recorded slacks (runs/run11.rst has the figures).  With
the pending list brought to run 11 (the VDD drop and one shift-mode hold
endpoint), a second full run with ``--record`` wrote runs/signoff.csv and
ended::

   SIGNOFF OPEN ulbf (not signed off): 26 passed; open: ir, slack; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

=====  =====  =========  =========
mode   check  corner     slack
=====  =====  =========  =========
func   setup  SS         +19.5
func   setup  TT         +142.1
func   setup  FF         +195.9
func   hold   SS         +15.1
func   hold   TT         +11.9
func   hold   FF         +2.4
shift  setup  SS         +803.2
shift  hold   SS         +9.7
shift  hold   TT         +1.3
shift  hold   FF         -4.9
=====  =====  =========  =========

The drop on VDD is 3.39% (21.4 mV) at SS, power 120.0 mW, clock slew at TT
59.7 ps, and gatesim passes 24 of 24 runs on both netlists.

Run 12
------

The first full run on run 12 read the database that the routed ECO stage
had written, which had lost most of its detailed wires (run12.rst,
section 4.3), and failed routing, drc, lvs, ir and slack.  The second,
with ``--record`` on the detailed router's database (31 minutes, 8 jobs),
wrote runs/signoff.csv and ended::

   SIGNOFF FAIL ulbf (not signed off): 26 passed; failed: ir, slack; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

ir failed only on the pending row of the VDD drop, under which nothing
fails any more, and slack on shift-mode hold at TT, which had no pending
row.  The pending list now holds both shift-mode hold rows and no drop
row.

=====  =====  =========  =========
mode   check  corner     slack
=====  =====  =========  =========
func   setup  SS         +27.3
func   setup  TT         +160.0
func   setup  FF         +212.0
func   hold   SS         +9.9
func   hold   TT         +8.3
func   hold   FF         +2.0
shift  setup  SS         +4159.6
shift  hold   SS         +1.2
shift  hold   TT         -4.9
shift  hold   FF         -9.5
=====  =====  =========  =========

The drop is 1.73% on VDD (10.9 mV) and 1.30% on VSS (8.2 mV) at SS, power
120.0 mW, clock slew at TT 52.0 ps, the deck ran 258 rules with no
marker, and gatesim passes 24 of 24 runs on both netlists.

Run 14
------

`make signoff` from a clean checkout of cd5ab0d ran `signoff run` in full
inside the target (337 s to the slack check, about 26 minutes in all, 8
jobs) and ended::

   FAIL  slack        42 of 44 items passed, 337 s
           fail pending/hold/shift/FF: nothing fails under the pending row ulbf:slack:hold/shift/FF: remove the row
           fail pending/hold/shift/TT: nothing fails under the pending row ulbf:slack:hold/shift/TT: remove the row
   SIGNOFF FAIL ulbf (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed on the design; the two rows of run 12's shift-mode
misses had nothing left under them.  With signoff/pending emptied (commit
47c1d8e), `signoff run signoff/ulbf.toml --record` on the same database
wrote runs/signoff.csv and ended::

   SIGNOFF PASS ulbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====  =====  =========  =========
mode   check  corner     slack
=====  =====  =========  =========
func   setup  SS         +28.0
func   setup  TT         +161.1
func   setup  FF         +213.0
func   hold   SS         +8.5
func   hold   TT         +7.8
func   hold   FF         +1.7
shift  setup  SS         +4157.7
shift  setup  TT         +4317.0
shift  setup  FF         +4397.9
shift  hold   SS         +8.5
shift  hold   TT         +8.7
shift  hold   FF         +1.6
=====  =====  =========  =========

The drop is 1.73% on VDD (10.9 mV) and 1.30% on VSS (8.2 mV) at SS, power
120.0 mW on the workload at SS, clock slew at TT 49.6 ps, no pin over
the slew or capacitance limits (worst slew 301.5 ps at SS against 320
ps), the deck ran 258 rules with no marker that the check judges, and
gatesim passes 24 of 24 runs on both netlists.  The run inside `make
signoff` and the --record run read the same database and gave the same
slack on every item.

Run 15
------

`make signoff` from a clean checkout of 47adee3, with signoff/pending
empty, ran `signoff run` in full inside the target (8 jobs, about 25
minutes) and ended::

   PASS  slack        42 of 42 items passed, 320 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ulbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run 15's final database is run 14's bit for bit, and every slack item,
the drop, power, clock slew and electrical figure repeats run 14's table
above.  `signoff run --record` on it wrote a runs/signoff.csv identical
to the committed one (SIGNOFF PASS, 28 passed; runs/run15.rst).
