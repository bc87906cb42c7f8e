Run 18: release 1.1 RTL with the flow fixes for run 16's misses
=================================================================

Run 18 is `make signoff` at 8 threads of the latest RTL (d6ab2f3's, which
no later commit changes) with the flow fixes of 768faee: the ports' hold
margin in the flow's constraints (15 ps), a 10% slew margin for
repair_design, leaf buffers split across a macro and early groups balanced
again after the slew splits at the tree stage, and the routed ECO that
repairs. It ends SIGNOFF FAIL on one hold endpoint, 4.5 ps short in shift
mode at FF; every other sign-off check passes (28 of 29 judged).

1. How it ran
-------------

- 00:02: `make signoff` from a clean checkout of 768faee (build/ empty).
  Synthesis, floorplan, placement, the tree and global routing ran; the
  global-route repair then stopped on a bug of flow/eco.tcl
  (`sta::db_inst_to_sta`, which does not exist), 54 minutes in.
- About 01:25: the worktree moved to 0ba818c, which changes only flow/eco.tcl,
  and `make signoff` was started again in it. ORFS found the stages
  through global routing up to date ("Nothing to be done for 'grt'"),
  since none of their inputs differ between the two commits; the run
  went on from the global-route repair.
- 02:29: the routed check (0ba818c's, both corners in one func session)
  read hold at -2.9 ps and began a repair: 3 hold buffers, 6 nets routed
  again. Its detailed route read 137 metal-spacing violations on M1 and
  M2 in the first iteration and the same number into the second; it was
  stopped after 24 minutes (section 4), and the target went on from the
  detailed router's database, as its Makefile does when the ECO stage
  fails. `5_route.odb` is therefore the router's database, byte for byte.
- The final stage, GDS, views, power sources, `signoff run` in full and
  the own checks followed; the target ended with exit status 2 (the ECO
  stage and the own checks below failed).

2. Flow
-------

Synthesis gave 103,761 cells (release 1.0: 105,331; run 16: 106,289). The
tree stage reported::

   [INFO FLW-0959] 19 star buffers split with 21 copies
   [INFO FLW-0956] 13 late leaf drivers upsized, 0 balance buffers
   [INFO FLW-0949] 37 leaf buffers split across a macro
   [INFO FLW-0958] 4 clock drivers upsized and 0 split for slew, 4 still over 65 ps at the slow corner
   [INFO FLW-0948] 0 balance buffers after the slew repair
   [INFO FLW-0954] clk_dfe: 6 root delay buffers, root BUFx8_ASAP7_75t_SL, mean insertion 380.7 ps (target 382)
   [INFO FLW-0954] clk_trk: 3 root delay buffers, root BUFx5_ASAP7_75t_SL, mean insertion 440.1 ps (target 439)
   [INFO FLW-0954] clk_io: 4 root delay buffers, root BUFx5_ASAP7_75t_SL, mean insertion 429.5 ps (target 429)

and inserted 5,309 hold buffers (run 16: 5,230). Global routing had no
overflow (16.8% of M2 to M7 used). Its func repair took setup from +1.5
to +11.0 ps with 3 cells and left hold at +10.0 ps; the shift sessions
added 3 hold buffers at FF. The detailed router ended with 0 violations
after 58 minutes (peak 35.7 GB).

3. Sign-off
-----------

The target's `signoff run` in full ended::

   SIGNOFF FAIL ulbf (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

The one failed item::

   fail hold/shift/FF: -0.004521 ns (at least 0), scan_in[7] to u_ingress/port_data_q[2]$_DFF_P_/SI; 1 of 20582 endpoints miss

The path runs from scan_in[7] through three hold buffers and the port's
input buffer into the first flop of chain 7, on the clk_io tree. Its
input delay counts from the register that sign-off picks nearest the mean
scan_clk arrival (a clk_trk register at 260.7 ps at FF). The capture
flop's clock arrives 57.5 ps later, at 318.2 ps; with 8 ps of
uncertainty and 6.6 ps of library hold the path needs 72.1 ps of delay
and has 67.6 ps.

Everything else passes: bench 17 of 17, gate-level 24 of 24 on both
netlists, coverage 99.18% lines and 98.83% branches, mutants 29 of 30 and
16 of 20, clocks (clock-pin slew 48.9 ps at TT against 60 ps), electrical,
routing, LVS, IR drop (1.73% VDD, 1.30% VSS), record, and DRC with 0
markers in 106 of the die's 529 windows. Two further draws on the same GDS,
`signoff run --only drc --seed 2` and `--seed 3`, judged 106 windows each:
both found 0 markers outside the rules that stock blocks break (143,911
and 142,474 markers there, not judged). Together the three draws judged
at most 318 of the 529 windows; which windows overlap was not read.

The run 16 misses that the flow fixes aimed at are gone:

==========================================  ===========================  ===========================
figure                                      run 16                       run 18
==========================================  ===========================  ===========================
hold, func, SS / TT / FF                    +0.5 / -1.8 / -6.8 ps        +12.4 / +6.9 / +2.9 ps
hold, shift, SS / TT / FF                   -2.2 / +1.1 / -2.5 ps        +10.7 / +6.9 / **-4.5 ps**
setup, func, SS / TT / FF                   +23.8 / +161.1 / +211.5 ps   +33.9 / +140.3 / +193.9 ps
slew pins over the limit                    11 (327.1 ps at FF)          0
clock-pin slew, TT                          79.5 ps                      48.9 ps
mean insertion clk_dfe / clk_trk / clk_io   362.6 / 408.9 / 400.7 ps     361.1 / 408.1 / 408.4 ps
skew clk_dfe / clk_trk / clk_io             34.8 / 87.7 / 39.1 ps        26.4 / 69.7 / 40.2 ps
skew at crossing pairs                      -78.4 ps over 21,400 pairs   **-92.5 ps** over 21,605 pairs
routed utilization of the L                 54.28%                       53.91%
SLVT share                                  27.20%                       24.32%
static drop VDD / VSS, SS                   1.72% / 1.31%                1.73% / 1.30%
placed standard cells                       106,993                      104,958
power, workload, SS                         120.6 mW                     120.0 mW
router and DRC markers                      0 / 0                        0 / 0
==========================================  ===========================  ===========================

The shift-mode setup figure of run 16 (+801.6 ps) was the reset ports'
813.8 ps bound; run 18 reports the ordinary path (+4,224.2 ps at SS).

routed18.png shows run 18's routed block with its signal wires
(``flow/save_image.tcl`` on its 6_final.odb, as ``make image-routed``
makes runs/routed.png of release 1.0).

4. The routed check and the ECO
-------------------------------

The routed check of 0ba818c judged func with both corners loaded and the
divided clocks' estimated source latency, and the ports with the flow's
15 ps margin: it read -2.9 ps where sign-off's FF reads +2.95 ps. Two
later commits make it judge as sign-off does. 384e4e0 took the margin
out of the routed check (-0.1 ps then), and 97e951e times it one corner a
session from sign-off's functional constraints. On a copy of run 18's
routed database, 97e951e's `make eco` (8 minutes) reads::

   eco func: setup 33.9 ps, hold n/a ps, 0 slew or capacitance misses: nothing to repair, database unchanged
   eco func: setup n/a ps, hold 2.9 ps, 0 slew or capacitance misses: nothing to repair, database unchanged
   eco shift: setup n/a ps, hold 2.9 ps, n/a slew or capacitance misses: nothing to repair, database unchanged
   eco shift: setup n/a ps, hold 10.7 ps, n/a slew or capacitance misses: nothing to repair, database unchanged

and its 5_4_eco.odb is byte for byte run 18's 5_route.odb. It does not see
the shift miss either: its shift session read +2.9 ps where sign-off reads
-4.5 ps. Of that gap, 3 ps came from the flow's shift sessions choosing
the ports' reference register with the gated registers clocked; bf35391
chooses it before the switch, as sign-off does, and the check then reads
-0.03 ps. The other 4.5 ps lie between the routed check's extraction and
sign-off's own, and were not traced further.

Run 18's own ECO attempt was stopped in the router's second iteration
with 137 markers. The router, started on a finished database, reports
such markers whether or not anything was changed, and in trial B on a
copy of run 18's database (commit 591741e, eco_trial.rst section 7) it
cleared them in its fourth iteration: that trial repaired the shift-mode
endpoint with one hold buffer, 0 router markers at the end and every
other wire kept.

5. Own checks
-------------

The own checks of the target passed, except:

- clock-check: ``FAIL crossing_skew worst -92.5 ps over 21605 register
  pairs, limit 80 ps``; the worst pairs run from u_apb_regs/u_config's
  cfg_inc_init registers (clk_dfe) into u_tracker/g_beam[2].increment_q
  (clk_trk). Insertion and skew within each domain pass.
- crossings: both shift sessions stopped, because flow/shift_session.tcl of
  0ba818c reads ULBF_PORT_HOLD_MARGIN, which the script's environment did
  not set. 64606ec sets it to 0 there.
- clocks-fault: its weak-buffer case stopped on the tree builder's dummy
  load clkload2, which drives no net, so the three checks that it must
  fail were reported as not rejected. 64606ec skips dummy loads.

make port-arcs (80 arcs at SS and FF, none missing or over 10 ps apart),
views-check, scan-shift (8 chains, 9,723 flops, 3,466 scan_clk cycles),
fourstate on the final netlist, latency-sweep (every alignment within
81.4 ns referred), the model tests and their fault targets passed.

After the target, ``make crossings crossings-fault clocks-fault`` of
64606ec ran on run 18's database: all three pass. The crossing table has
no negative slack in any group of either mode; its functional worst cases
are 39.4 ps of setup at SS (clk_dfe to clk_trk) and 4.5 ps of hold at FF
(clk_trk to clk_io). It is kept as runs/crossings18.rst (generated by
scripts/crossings/run_crossings.sh); doc/crossings.rst keeps release 1.0's
table until a release 1.1 run is signed off. The crossings-fault run
inside the target overlapped for about a minute with a first attempt at
this rerun in the same build folder, so only the rerun's result is used.

runs/signoff.csv holds run 18's figures, written by ``signoff run --only
size,placement,routing,slack,power,constrained,exceptions --record`` on
its database (the bench figures by ``--only bench --record`` on the same
RTL); the target's own record check had passed against the earlier file.

6. Not run or unchecked
-----------------------

- Release 1.1 is not signed off: this run is SIGNOFF FAIL on one endpoint,
  and no `signoff run --release` was made.
- The routed ECO completed on a copy of run 18's database (trial B), not
  inside a `make signoff`; sign-off on the repaired database is in
  eco_trial.rst section 8.
- The flow changes of bf35391 (port reference in shift, port margin 25 ps)
  have not been through a run.
