Run 16: the timing-loop RTL through the release 1.0 flow
========================================================

Run 16 is `make signoff` as one target from a clean checkout of commit
bdd36d0 (build/ empty), at 8 threads, from 15:34 to 18:45 (3 h 11 min).
It is the first RTL of the timing-loop change for release 1.1: the
Farrow resampler at n - 0.5 + mu, the discriminator at offsets 0 and +1,
the halved long-prefix product and the egress bypass. Floorplan,
constraints, outline and flow are those of release 1.0. The bench of that
commit still held release 1.0's Farrow reference, so its resets, swap and
framing runs fail against the new RTL (section 4).

1. Flow
-------

Synthesis gave 106,289 cells (20,227 um2) against release 1.0's 105,331
(20,112 um2). The trees met their targets at placement estimates::

   [INFO FLW-0954] clk_dfe: 5 root delay buffers, root BUFx4_ASAP7_75t_SL, mean insertion 382.5 ps (target 382)
   [INFO FLW-0954] clk_trk: 3 root delay buffers, root BUFx5_ASAP7_75t_SL, mean insertion 439.0 ps (target 439)
   [INFO FLW-0958] 6 clock drivers upsized and 3 split for slew, 4 still over 65 ps at the slow corner

The global route had no overflow (17.1% of M2 to M7 used). Its func
repair took setup from -21.4 ps to +8.8 ps with 2 cells, and hold read
+10.0 ps. The detailed router ended with 0 violations after 62 minutes
(peak 35.2 GB). The routed check then stopped::

   [ERROR FLW-0976] eco func: setup 23.8 ps, hold 0.8 ps, 11 slew or capacitance misses need a routed repair, which this flow does not make (run 12)

and the target went on from the router's database, as the Makefile of that
commit does.

2. Sign-off
-----------

The target's own `signoff run` in full ended::

   SIGNOFF FAIL ulbf (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The failures are listed in the following table.

==========  ==================================================================
check       what failed
==========  ==================================================================
bench       resets, swap and framing runs: the bench's own Farrow reference
            was release 1.0's (fixed in b225d92)
coverage,   follow from the bench; both pass on the fixed bench (runs/mutants.rst)
mutants
gatesim     the same five runs on both netlists; the other seven pass
slack       hold: func FF -6.8 ps and TT -1.8 ps (scan_in[6] to an ingress
            staging flop), shift SS -2.2 ps (sc_beam[1] to its port
            register) and FF -2.5 ps (scan_in[7]); 1 or 2 endpoints each
clocks      clock-pin slew 79.5 ps at TT against 60 ps, 18 pins of one
            tracker leaf (clknet_leaf_102_trk_clock_regs)
electrical  11 pins over the 320 ps slew limit at FF (worst 327.1 ps, in
            the configuration registers)
record      bench_beam_latency_ns 74.888 against 78.144 recorded
==========  ==================================================================

Routing, DRC, LVS, IR drop, crossings, placement and the rest pass. DRC
judged 106 of the die's 529 windows (signoff's own draw), with 0 markers
outside the 18 rule classes that stock blocks break.

The crossing table made by ``make crossings`` on run 16 has no negative
slack in any group of either mode. Its functional worst cases are 45.9 ps
of setup at SS (clk_dfe to clk_trk) and 15.4 ps of hold at FF (clk_trk to
clk_io); doc/crossings.rst keeps release 1.0's table until a release 1.1
run is signed off.

The own checks passed, except the clock check::

   FAIL skew_clk_trk       87.7 ps over the data registers, limit 80 ps

3. Figures
----------

The figures are given in the following table, beside run 15's.

=========================================  ===========================  ===========================
figure                                     run 15 (release 1.0)         run 16
=========================================  ===========================  ===========================
setup, func, SS / TT / FF                  +28.0 / +161.1 / +213.0 ps   +23.8 / +161.1 / +211.5 ps
hold, func, SS / TT / FF                   +8.5 / +7.8 / +1.7 ps        +0.5 / -1.8 / -6.8 ps
hold, shift, SS / TT / FF                  +8.5 / +8.7 / +1.6 ps        -2.2 / +1.1 / -2.5 ps
setup, shift, SS                           +4,157.7 ps                  +801.6 ps
clock slew, TT                             49.6 ps                      79.5 ps
mean insertion clk_dfe / clk_trk / clk_io  358.7 / 407.0 / 405.1 ps     362.6 / 408.9 / 400.7 ps
skew clk_dfe / clk_trk / clk_io            29.5 / 53.7 / 32.2 ps        34.8 / 87.7 / 39.1 ps
skew at crossing pairs                     -79.2 ps over 19,816 pairs   -78.4 ps over 21,400 pairs
static drop VDD, SS                        1.73%                        1.72%
router and DRC markers                     0 / 0                        0 / 0
routed utilization of the L                54.06%                       54.28%
SLVT share                                 26.14%                       27.20%
placed standard cells                      106,230                      106,993
power, workload, SS                        120.0 mW                     120.6 mW
=========================================  ===========================  ===========================

4. Causes and what follows
--------------------------

The hold and slew misses are the kind that the routed repair stage is
for; with the check-only stage of this commit they reached sign-off. The
repair stage of flow/eco.tcl is made to repair on the routed database
(eco_trial.rst).

The clock-pin slew comes from one tracker leaf: 30 registers of
``slot_history_2`` spread over 28 by 31 um under one BUFx12
(clknet_leaf_102_trk_clock_regs). At the tree stage, with placement
estimates, no register leaf of run 16 read over 55 ps at the slow corner;
the four drivers that the post-tree repair left over its 65 ps target are
macro clock buffers (80 to 88 ps at SS, one macro pin each), which
signoff's clock-slew item does not flag. The leaf's 79.5 ps therefore
arises after the tree, from its routed wire or from buffers that the
later repairs put on it; which of the two was not read. A change that cuts
a slow leaf across its longer side was tried on run 17's placement, where
no register leaf needed a split, so it was not kept. clk_trk's skew of
87.7 ps was not traced to its registers either.

The bench and gate-level runs were repeated on run 16's netlists with
the bench of b225d92, whose RTL and flow inputs equal bdd36d0's, by
``signoff run --only lock,design,bench,gatesim``::

   PASS  bench        17 of 17 items passed, 61 s
   PASS  gatesim      24 of 24 items passed, 568 s

so every run passes on the synthesized and the final netlist.

5. Not run or unchecked
-----------------------

- Run 16's RTL is not the latest: 4e76fcc clamps the timing error and
  d6ab2f3 takes the commit cycle out of the ingress. Run 17 places that
  RTL; no routed run of it has been made.
- `make port-arcs` did not run inside run 16's target. Afterwards the
  changed views script (clk_io port arcs on the clk_dfe edge, every port
  arc at the database's figure, an early model) made the views of run
  16's database, and `make port-arcs` passed on them: 80 arcs at SS and
  FF, none over 0.3 ps apart. `make port-arcs-fault` rejected a setup arc
  20 ps late, a removed clock-to-output arc and an unfinished session.
- The shift-mode setup slack fell from +4,157.7 ps to +801.6 ps; the
  path was not read.
