Run 14: one clean make signoff, shift hold and clk_trk closed
===============================================================

Run 14 is `make signoff` as one target from a clean checkout of commit
cd5ab0d (build/ empty), on the frozen RTL.  It differs from run 12 in
three ways: the flow's shift-mode sessions hold SE at the scan flops, so
that registers behind clock gates are clocked and repaired
(runs/run13.rst); clk_trk's tree target is 4 ps higher (439 ps); and the
target goes on past a routed check that finds misses.  It ran from 23:56
to about 03:10, at 8 threads, on a 15-core machine.

1. Flow
-------

At the clock tree the flow reached (placement estimates, slow corner)::

   [INFO FLW-0954] clk_dfe: 5 root delay buffers, root BUFx3_ASAP7_75t_SL, mean insertion 381.5 ps (target 382)
   [INFO FLW-0954] clk_trk: 3 root delay buffers, root BUFx4_ASAP7_75t_SL, mean insertion 440.3 ps (target 439)
   [INFO FLW-0954] clk_io: 4 root delay buffers, root BUFx5_ASAP7_75t_SL, mean insertion 427.6 ps (target 429)

The repair at global route (`make grt-repair`, FF session, SS session,
func session) printed::

   eco shift before
   worst slack min -3.83
   tns min -95.86
   [INFO RSZ-0046] Found 190 endpoints with hold violations.
   [INFO FLW-0971] eco shift: 183 new or resized cells
   eco shift after
   worst slack min 10.02
   eco shift before            (SS)
   worst slack min 11.57
   eco func before
   worst slack max -24.56
   worst slack min 8.51
   [INFO FLW-0971] eco func: 5 new or resized cells
   eco func after
   worst slack max 7.51
   worst slack min 10.02

The global route had no overflow on any layer (16.86% of M2 to M7 used,
668,199 um).  `make utilization` read 54.06% on the repaired database.
Detailed routing took 61 minutes (peak 36.0 GB) and ended with
0 violations.  The routed check (`make eco`, extracted parasitics) found
nothing to repair in any session and passed the router's database on
unchanged::

   [INFO FLW-0975] eco func: setup 28.0 ps, hold 3.0 ps, 0 slew or capacitance misses: nothing to repair, database unchanged
   [INFO FLW-0975] eco shift: setup n/a ps, hold 4.6 ps, n/a slew or capacitance misses: nothing to repair, database unchanged
   [INFO FLW-0975] eco shift: setup n/a ps, hold 8.5 ps, n/a slew or capacitance misses: nothing to repair, database unchanged
   [INFO FLW-0975] eco func: setup 28.0 ps, hold 3.0 ps, 0 slew or capacitance misses: nothing to repair, database unchanged

2. Sign-off inside make signoff
-------------------------------

`signoff run` in full, inside the target, ended::

   FAIL  slack        42 of 44 items passed, 337 s
           fail pending/hold/shift/FF: nothing fails under the pending row ulbf:slack:hold/shift/FF: remove the row
           fail pending/hold/shift/TT: nothing fails under the pending row ulbf:slack:hold/shift/TT: remove the row
   SIGNOFF FAIL ulbf (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed on the design.  slack failed only because the two
pending rows of run 12's shift-mode hold misses, committed before the
run, had nothing left under them.  The rows were removed (commit 47c1d8e)
and sign-off was run again on the same database, at that commit, with
--record and then with --release (runs/signoff.rst, runs/release_1_0.rst).
So the verdict SIGNOFF PASS does not come from the one `make signoff`
itself but from the runs on its database after the pending rows were
removed; the flow's inputs at 47c1d8e are those of cd5ab0d.

3. Figures
----------

=========================================  ===========================  ===========================
figure                                     run 12                       run 14
=========================================  ===========================  ===========================
setup, func, SS / TT / FF                  +27.3 / +160.0 / +212.0 ps   +28.0 / +161.1 / +213.0 ps
hold, func, SS / TT / FF                   +9.9 / +8.3 / +2.0 ps        +8.5 / +7.8 / +1.7 ps
hold, shift, SS / TT / FF                  +1.2 / -4.9 / -9.5 ps        +8.5 / +8.7 / +1.6 ps
setup, shift, SS                           +4,159.6 ps                  +4,157.7 ps
clock slew, TT                             52.0 ps                      49.6 ps
mean insertion clk_dfe / clk_trk / clk_io  359.9 / 398.3 / 405.0 ps     358.7 / 407.0 / 405.1 ps
skew clk_dfe / clk_trk / clk_io            30.3 / 52.8 / 31.9 ps        29.5 / 53.7 / 32.2 ps
skew at crossing pairs                     -67.3 ps                     -79.2 ps
static drop VDD / VSS, SS                  1.73% / 1.30%                1.73% / 1.30%
router and DRC markers                     0 / 0                        0 / 0
routed utilization of the L                54.07%                       54.06%
SLVT share                                 26.13%                       26.14%
power, workload, SS                        120.0 mW                     120.0 mW
=========================================  ===========================  ===========================

The sign-off figures are from the `signoff run` inside `make signoff`;
insertion, skew, utilization and SLVT share from `make clock-check`,
`make utilization` and `make slvt-share` in the same target.

4. What is thin
---------------

- Hold at FF has 1.7 ps (func, scan_in[6] into u_ingress/staging_q[25]
  SI) and 1.6 ps (shift, scan_in[4] into u_tracker/g_beam[1].history_2_q[18]
  SI) to spare.  Both are scan-input paths, whose input delay counts from
  the register nearest the mean arrival.
- The worst crossing register pair is -79.2 ps against the 80 ps limit,
  between clk_dfe at the top of its band and the divided clocks.
- The fakeram macros have typical-only Liberty, so the paths that touch
  them and the macros' power are estimates.
