Release 1.0 candidate run (run 12)
==================================

Release 1.0 is not made.  This record keeps the release run that was
made on run 12, the best routed database so far, and what it still
misses.  The block is not signed off.

1. What was run
---------------

The flow ran as one `make signoff` from a clean checkout of commit
44d22d6, build folder empty, through synthesis, placement, the clock
trees, global route with its repair, detailed route and fill.  It stopped
in the routed ECO stage (EST-0104, runs/run12.rst section 4).  Commits
34921d5 and 9cfdc9e were then pulled into the same checkout; they change
only the views script, the port-arc check and the routed ECO stage, none
of the stages before it.  The routed ECO stage's output had lost most of
its detailed wires, so the final stage started again from the detailed
router's database (5_3_fillcell.odb).  The final report and GDS, the
views, the power sources (unchanged against signoff/ulbf.power.toml),
`signoff run` in full with `--record`, every own script and
`signoff run --release` then ran on that database, the last two at commit
fb497cf.

A `make signoff` from a clean checkout of one commit, as the release
asks, has not been made with the fixed ECO stage.

2. Verdicts
-----------

`signoff run signoff/ulbf.toml --record` (runs/signoff.rst, run 12)::

   SIGNOFF FAIL ulbf (not signed off): 26 passed; failed: ir, slack

ir failed on a pending row with nothing under it, and slack on shift
hold at TT, which had no row; both rows were then brought to run 12.

`signoff run signoff/ulbf.toml --release` (26 minutes, 8 jobs), with the
pending list of run 12::

   SIGNOFF FAIL ulbf (not signed off): 28 passed; failed: slack; not
   applicable: frozen, antenna, rebuilt, levels, faults

With --release a pending row excuses nothing, so the shift-mode hold
misses at TT and FF fail slack.  ir passes (VDD 1.73%, VSS 1.30%), and
record passes 18 of 18 against the runs/signoff.csv of the --record run.

The own scripts on the same database: model tests, case check, four-state
reset and clock runs on the RTL and the divider alignment on the routed
netlist (each with its bad inputs), routed check, scan shift through all 8
chains (9,787 flops), SLVT share 26.13%, routed utilization 54.07%, the
crossing table (no negative slack in either mode at SS or FF) and the
hand-off LEF's pins pass.  clock-check fails on clk_trk's mean insertion
(398.3 ps against 399.0 to 441.0 ps).

3. Run table row
----------------

===  ==================  ==========  ==========  ===========  ==========  ========  ========  ======  ===================
run  netlist             box (um)    stage       WNS          TNS         hold WNS  overflow  DRC     area
===  ==================  ==========  ==========  ===========  ==========  ========  ========  ======  ===================
12   final RTL, 4 beams  224.532     sign-off    +27.3 ps     0           -9.5 ps   n/a       0+0     54.07%
===  ==================  ==========  ==========  ===========  ==========  ========  ========  ======  ===================

4. Figures against the targets
------------------------------

The README's table of targets gives every figure of run 12.  The misses
are these.

=====================================  ===================  ================================
target                                 limit                run 12
=====================================  ===================  ================================
hold, shift, TT / FF                   >= 0                 -4.9 / -9.5 ps at scan_in[1]
mean insertion clk_trk, SS, extracted  399.0 to 441.0 ps    398.3 ps
sign-off                               SIGNOFF PASS         not reached
=====================================  ===================  ================================

5. Hand-off views
-----------------

`make views` wrote the GDS, the LEF, the netlist, Liberty and SPEF at
SS, TT and FF and the SDC of both modes.  views-check passes (pin sides
and order against the interface).  `make port-arcs` compared the models
with the database at the 10 fF output load:

======  ==============  ===============  ========  ======  ======
corner  port            arc              database  model   diff
======  ==============  ===============  ========  ======  ======
SS      apb_prdata[0]   clock to output  590.7     584.1   -6.6
SS      apb_pready      clock to output  551.8     530.0   -21.8
SS      div_phase       clock to output  653.9     649.7   -4.2
SS      beam_tdata[0]   clock to output  583.1     no arc
SS      div_sync        setup            17.9      14.4    -3.5
SS      apb_pwdata[0]   setup            -178.0    -201.6  -23.6
SS      ant_tdata[0]    setup            14.9      no arc
FF      apb_prdata[0]   clock to output  345.3     340.9   -4.4
FF      apb_pready      clock to output  335.1     321.2   -13.9
FF      div_phase       clock to output  382.4     376.6   -5.8
FF      beam_tdata[0]   clock to output  352.9     no arc
FF      div_sync        setup            9.2       7.1     -2.1
FF      apb_pwdata[0]   setup            -135.9    -150.0  -14.1
FF      ant_tdata[0]    setup            -54.4     no arc
======  ==============  ===============  ========  ======  ======

The database's setup figures are taken without clock uncertainty.  The
models are optimistic by 2 to 24 ps, and have no arcs for the ports on
clk_io (runs/run12.rst, section 5.3).  The check fails (10 of 16 arcs
missing or more than 10 ps apart) and stays in as a listed miss.

6. Unchecked or failed
----------------------

- Shift-mode hold at one scan input endpoint (TT and FF) and clk_trk's
  insertion, as above.
- The routed ECO stage does not repair; it checks and stops where a
  repair would be needed.
- The Liberty models have no arcs for the clk_io ports, and some arcs are
  up to 24 ps optimistic.
- The crossing table, the integration notes and the review table carry
  run 12's figures; the gate-level bench runs on the final netlist are
  signoff's gatesim check (24 of 24 pass).
- Still open from before: the timing loop's asymmetry (review S8), and
  the size, about twice the first estimate.
