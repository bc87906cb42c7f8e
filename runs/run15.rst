Run 15: one clean make signoff ends SIGNOFF PASS
=================================================

Run 15 is `make signoff` as one target from a clean checkout of commit
47adee3 (build/ empty), at 8 threads on a 15-core machine, from 04:12
to 07:13 (about three hours).  signoff/pending is empty at that commit.
The flow's inputs equal those of run 14 (cd5ab0d): the commits between
change the views script's way of reading the model constraints, the
crossing table's prose, the pending list and records.

1. Verdict
----------

The target ended with exit status 0.  Its `signoff run` in full ended::

   PASS  slack        42 of 42 items passed, 320 s
   ...
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ulbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and every own script passed, each bad input rejected (the FAIL lines in
the log are the fault runs, each followed by its "failed as it must"
line).

2. Same database as run 14
--------------------------

The final database is bit for bit that of run 14 (sha1 of 6_final.odb
c91c9c6a43f9d413fcd5350e01f43484a2be50a9 in both), as expected from the
same flow inputs at a pinned thread count; the GDS files differ only in
their time stamps.  Every flow message on the way repeats run 14's
(runs/run14.rst, section 1): the tree means 381.5, 440.3 and 427.6 ps at
placement estimates, 183 shift-mode and 5 func-mode cells at global
route, 0 router violations, and the routed check's::

   [INFO FLW-0975] eco func: setup 28.0 ps, hold 3.0 ps, 0 slew or capacitance misses: nothing to repair, database unchanged

The routed picture made from run 15's database by `make image-routed`
is pixel for pixel runs/routed.png of run 14 (ImageMagick compare, 0
pixels apart).

3. Figures
----------

=========================================  ===========================
figure                                     run 15
=========================================  ===========================
setup, func, SS / TT / FF                  +28.0 / +161.1 / +213.0 ps
hold, func, SS / TT / FF                   +8.5 / +7.8 / +1.7 ps
hold, shift, SS / TT / FF                  +8.5 / +8.7 / +1.6 ps
setup, shift, SS                           +4,157.7 ps
clock slew, TT                             49.6 ps
mean insertion clk_dfe / clk_trk / clk_io  358.7 / 407.0 / 405.1 ps
skew clk_dfe / clk_trk / clk_io            29.5 / 53.7 / 32.2 ps
skew at crossing pairs                     -79.2 ps over 19,816 pairs
static drop VDD / VSS, SS                  1.73% / 1.30%
router and DRC markers                     0 / 0
routed utilization of the L                54.06%
SLVT share                                 26.14%
power, workload, SS                        120.0 mW
=========================================  ===========================

The sign-off figures are from the `signoff run` inside the target;
insertion, skew, utilization and SLVT share from `make clock-check`,
`make utilization` and `make slvt-share` in the same target.

4. Record
---------

`signoff run signoff/ulbf.toml --record` on run 15's database at 47adee3
(8 jobs) ended::

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ulbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The file it wrote is byte for byte the committed runs/signoff.csv (from
run 14's database), so runs/signoff.csv now stands recorded from run 15
as well, with no change.

5. What is thin or not run
--------------------------

- As in run 14: hold at FF has 1.7 ps (func, scan_in[6] into
  u_ingress/staging_q[25] SI) and 1.6 ps (shift, scan_in[4] into
  u_tracker/g_beam[1].history_2_q[18] SI) to spare, and the worst
  crossing register pair is -79.2 ps against 80 ps.
- `make port-arcs` is not part of the target and was not run on run 15;
  on run 14's identical database it fails (10 of 16 arcs missing or more
  than 10 ps apart), a listed miss (runs/release_1_0.rst, section 5).
