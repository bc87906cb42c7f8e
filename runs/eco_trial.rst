Routed ECO trials
=================

``flow/eco.tcl`` repairs on the routed database in the stage ``make eco``
(one session a mode: func, shift at FF, shift at SS, func again). This
record gives its trials on a routed database with real misses. Each trial
copies run 16's build folder, whose ``5_3_fillcell.odb`` is the detailed
router's result of ``bdd36d0``, and runs ``make eco`` of the commit named.
The trials ran beside other runs, at 7 threads, with their processes
first in line for the kernel's out-of-memory killer.

1. The routed database
----------------------

Run 16's routed database, as the func session reads it with extracted
parasitics (both corners loaded, the flow's constraints), and as sign-off
read it:

=========================  ==========================  ===========================
figure                     func session, extracted     sign-off (run 16)
=========================  ==========================  ===========================
setup, SS                  +23.8 ps                    +23.8 ps
hold, FF                   +0.8 ps (under the 1 ps     -6.8 ps (scan_in[6])
                           margin)
slew pins over 320 ps      11 (worst 327.1 ps)         11 at FF (worst 327.1 ps)
routed nets                108,074                     n/a
=========================  ==========================  ===========================

2. How the stage repairs
------------------------

- The detailed wires of every net are detached from their nets, and the
  kit's filler and decap cells removed, so that the resizer estimates the
  nets that it changes from placement (on a routed database it otherwise
  reads routes rebuilt from the detailed router's guides, which need not
  reach every pin).
- Every placed cell is locked; new and resized cells are placed with one
  free site on each side and legalized.
- The wires of every net whose pins did not change are attached again;
  the changed nets are routed by the detailed router (at most
  ECO_ROUTE_END_ITERATION iterations). Nets that stop the router with
  DRT-1231 (a pin without an access point) lose their wires and are
  routed again, up to three attempts.
- The stage counts the other nets' wires as kept, changed or lost, and
  fails on a lost wire, a router violation, an unrouted net or a miss
  left after the repair.

3. Trial A (commit ae6a4b5)
---------------------------

The func session read the figures of section 1 and repaired:

::

   [INFO FLW-0977] eco func: setup 23.8 ps, hold 0.8 ps, 11 slew or capacitance misses: repair on the routed database, 108074 routed nets, 10536359 wire entries
   [INFO FLW-0973] eco func: 108074 detailed wires detached, 135333 filler cells removed
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO FLW-0971] eco func: 1 new or resized cells (1 added, 0 resized)
   [INFO FLW-0972] eco func: 2 nets to route again
   [INFO FLW-0984] eco func: 108073 detailed wires attached again

repair_design, judging nets by its placement estimate, found 1 of the 11
slew pins and changed nothing. The detailed router's first iteration
(16 minutes, 37 GB) ended with 150 metal-spacing violations, 69 on M1
and 81 on M2, and its second left the same 150. Its third stopped on
DRT-1231 at two pins of nets that the repair had not touched; the stage
destroyed their wires and started the route again, which read the same
150 violations at once. The trial was stopped there, 50 minutes into the
route, when run 18 began its own detailed route (two routes do not fit in
the machine's memory together).

What follows from trial A:

- The repair itself works on the routed database: the hold miss took one
  buffer, and every other net kept its wire through the detach and
  attach.
- The 150 spacing violations do not come from the one new cell (they lie
  all over the die) and the router cannot remove them in its later
  iterations. Whether they come from detaching and attaching the wires,
  from the filler removal or from the router's own check of a finished
  database was not settled in this trial.
- Slew misses need a repair that reads the extracted parasitics: commit
  0ba818c upsizes the driver of each net that extraction puts over a
  slew limit, before repair_design.

4. Run 18's own ECO stage (commit 0ba818c)
------------------------------------------

Inside run 18's `make signoff` the routed check read the func session
(both corners loaded) at::

   [INFO FLW-0977] eco func: setup 32.0 ps, hold -2.9 ps, 0 slew or capacitance misses: repair on the routed database, 106023 routed nets, 10309154 wire entries
   [INFO FLW-0987] eco func: 0 drivers upsized for slew, 0 still over a slew limit with extracted parasitics
   [INFO FLW-0971] eco func: 3 new or resized cells (3 added, 0 resized)
   [INFO FLW-0972] eco func: 6 nets to route again
   [INFO FLW-0984] eco func: 106020 detailed wires attached again

The detailed router's first iteration (16 minutes) ended with 137
violations, and the second began with the same 137. The session was
stopped after 24 minutes of routing, since at about 15 minutes an
iteration the stage's limit of 24 iterations would have taken hours, and
the target went on from the router's database. The -2.9 ps was the flow's
view, not sign-off's: sign-off's func hold at FF on that database is
+2.9 ps (run18.rst, section 4).

5. The router on an unchanged database
--------------------------------------

To find where the markers come from, the detailed router was run for one
iteration on run 16's ``5_3_fillcell.odb`` as it is: fill in place, no
wire detached, no cell added (a diagnostic session, not a flow stage).

The router's first iteration ended with::

   [INFO DRT-0199]   Number of violations = 183.
   Viol/Layer          M1     M2
   Metal Spacing      102     81

With the fill removed as the ECO removes it, trial A read 150 (69 on M1,
81 on M2). So the markers are there before any repair: the 81 on M2 on
the routed database itself, and on M1 33 more with the fill in place. The
detailed router had ended its own run with 0 violations, and sign-off's
drc passes the GDS (0 markers in its windows, outside the rules that
stock blocks break). This diagnostic was stopped in its second
iteration; trial B (section 7) shows the router clearing such markers in
its fourth iteration (iteration 3). Whether they are real spacing errors
in windows that the draws did not judge, or the router's own reading of a
database whose pin access it computes afresh, was not settled.

6. Changes after trials A and C
-------------------------------

Commit 591741e counts against the repair only the router's markers that
touch a net routed again (``markers_on_nets`` reads the router's report;
in run 16's iteration-5 report of the full route it finds 5 of the 9
markers on two named nets and 0 of 9 on an unrelated name), and bounds
the route. Trial A and run 18's own attempt (here trial C) had both been
stopped before the router's iteration 3.

7. Trial B (commit 591741e) on run 18's routed database
--------------------------------------------------------

``make eco`` at 12 threads on a copy of run 18's build, whose
``5_3_fillcell.odb`` is the router's result that run 18's sign-off read
(31 minutes in all). With the flow's shift sessions choosing the ports'
reference register as sign-off does, the check finds the endpoint that
sign-off failed (-4.5 ps in shift at FF):

::

   eco func: setup n/a ps, hold 2.9 ps, 0 slew or capacitance misses: nothing to repair, database unchanged
   eco func: setup 33.9 ps, hold n/a ps, 0 slew or capacitance misses: nothing to repair, database unchanged
   eco shift: setup n/a ps, hold -0.0 ps, n/a slew or capacitance misses: repair on the routed database, 106023 routed nets, 10309154 wire entries
   eco shift: 106023 detailed wires detached, 133882 filler cells removed
   RSZ: 1 endpoint with hold violations (u_ingress/port_data_q[2] SI, -0.035 ns); 1 hold buffer inserted
   eco shift: 1 new or resized cells (1 added, 0 resized)
   eco shift: 2 nets to route again
   eco shift: 106022 detailed wires attached again
   detailed route: 136, 136, 136 and 0 violations in iterations 0 to 3 (18 min 14 s, peak 38.9 GB)
   eco shift: other nets' wires: 105966 kept, 56 changed by the router, 0 lost
   eco shift: 106024 routed nets, 10309428 wire entries written
   check_antennas: 0 net and 0 pin violations
   eco shift: setup n/a ps, hold 2.8 ps, n/a slew or capacitance misses after the routed repair
   eco shift: setup n/a ps, hold 10.6 ps, n/a slew or capacitance misses: nothing to repair, database unchanged
   eco func: setup 34.0 ps, hold n/a ps, 0 slew or capacitance misses: nothing to repair, database unchanged

The figures before and after:

================================  ===================  ===================
figure                            before (run 18)      after trial B
================================  ===================  ===================
routed signal nets                106,023              106,024
wire entries                      10,309,154           10,309,428
other nets' wires                 n/a                  105,966 kept, 56 changed, 0 lost
router markers at the end         0 (its own route)    0
hold, shift, FF (flow's view)     -0.03 ps             +2.8 ps
hold, shift, SS (flow's view)     +10.7 ps             +10.6 ps
setup, func, SS                   +33.9 ps             +34.0 ps
hold, func, FF                    +2.9 ps              +2.9 ps
================================  ===================  ===================

This is the first routed repair of the project that ends with no router
marker and every other net's wire kept. What sign-off reads on the
repaired database is in section 8.

8. Sign-off on trial B's database
---------------------------------

The final stage (``do-finish``: fill and final report) ran on trial B's
database in the same copy, and then ``signoff run --only slack`` (its own
extraction, one corner a session, both modes)::

   PASS  slack        42 of 42 items passed, 180 s
   figures: period_ns=0.8138 setup_slack_ns=0.033954 hold_slack_ns=0.001944

Hold reads +12.1 / +6.6 / +2.8 ps in func and +10.6 / +6.6 / +1.9 ps in
shift at SS / TT / FF; the worst shift endpoint at FF is now sc_set[3]
into u_section_ctrl/arriving_set[3] (+1.9 ps), and the repaired
scan_in[7] path is no longer the worst. Setup at SS reads +34.0 ps.

Only the slack check was run on this database: no GDS, views, full
sign-off or own checks, so it is not a release run. It shows that run
18's one sign-off miss is repaired by the routed ECO stage without
touching the rest of the layout.
