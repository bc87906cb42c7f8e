Release 1.0 (run 14)
====================

Release 1.0 is commit c4abe83, with the routed database of run 14.
`signoff run signoff/ulbf.toml --release` on that database at that
commit ends SIGNOFF PASS.  The block is signed off by the project's
sign-off command.  One step departs from the release procedure, as
section 1 says.

1. What was run
---------------

- `make signoff` as one target from a clean checkout of commit cd5ab0d,
  build folder empty, 8 threads: synthesis, placement, the clock trees,
  global route with its repair, detailed route, the routed check, fill,
  GDS, the hand-off views, the power sources (unchanged against
  signoff/ulbf.power.toml), `signoff run` in full and every own script
  with its bad inputs (runs/run14.rst).  The target failed only in
  `signoff run`, on two pending rows with nothing under them.
- Commit 47c1d8e empties signoff/pending.  Between cd5ab0d and the
  release commit nothing else changed but the way the views script and
  the port-arc check read the model's constraints (one shared procedure;
  the fast Liberty it writes on run 14 is identical to the flow's), one
  sentence of the crossing table's generated prose, records and
  documents.
- `signoff run signoff/ulbf.toml --record` on run 14's database at
  47c1d8e, which wrote runs/signoff.csv (committed in c4abe83).
- `signoff run signoff/ulbf.toml --release` on the same database at
  c4abe83.
- `make port-arcs` on the same database.

Not run: a second `make signoff` from a clean checkout of the release
commit itself, which would take about three and a half hours.  The
release commit's flow inputs equal those of cd5ab0d, but that equality
is what stands in for the run.

Added after the release: run 15 (runs/run15.rst) is that clean
`make signoff`, at commit 47adee3, whose flow inputs equal those of the
release commit (the commits between change only documents and records).  It
ends SIGNOFF PASS inside the target, with exit status 0, and its final
database is run 14's bit for bit.

2. Verdicts
-----------

Inside `make signoff` (cd5ab0d)::

   SIGNOFF FAIL ulbf (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

slack failed only on the pending rows ulbf:slack:hold/shift/FF and
ulbf:slack:hold/shift/TT: "nothing fails under the pending row".

`--record` (47c1d8e)::

   SIGNOFF PASS ulbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

`--release` (c4abe83, about 28 minutes, 8 jobs)::

   SIGNOFF PASS ulbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

record passes 18 of 18 against the runs/signoff.csv of the --record run,
and slack 42 of 42.

The own scripts inside `make signoff`: model tests, case check,
four-state reset and clock runs on the RTL and the divider alignment on
the routed netlist with the kit's cell models in Icarus (each with its bad
inputs), routed check, scan shift through all 8 chains (9,787 flops, 3,564
scan_clk cycles), clock insertion and skew, SLVT share 26.14%, routed
utilization 54.06%, the crossing table (no negative slack in either mode
at SS or FF) and the hand-off LEF's pins: all pass, and each bad input
was rejected.

3. Run table row
----------------

===  ==================  ==========  ==========  ===========  ==========  ========  ========  ======  ===================
run  netlist             box (um)    stage       WNS          TNS         hold WNS  overflow  DRC     area
===  ==================  ==========  ==========  ===========  ==========  ========  ========  ======  ===================
14   final RTL, 4 beams  224.532     sign-off    +28.0 ps     0           +1.6 ps   n/a       0+0     54.06%
===  ==================  ==========  ==========  ===========  ==========  ========  ========  ======  ===================

4. Figures against the targets
------------------------------

The README's table of targets gives every figure of run 14 against its
target, and each is met.  The thinnest are hold at FF (+1.7 ps func,
+1.6 ps shift, both on scan-input paths) and the worst crossing register
pair (-79.2 ps against 80 ps).

5. Hand-off views
-----------------

`make views` wrote the GDS, the LEF, the netlist, Liberty and SPEF at
SS, TT and FF and the SDC of both modes, one corner a session.
views-check passes (pin sides and order against the interface).
`make port-arcs` compared the models with the database at the 10 fF
output load (ps):

======  ==============  ===============  ========  ======  ======
corner  port            arc              database  model   diff
======  ==============  ===============  ========  ======  ======
SS      apb_prdata[0]   clock to output  591.7     585.0   -6.7
SS      apb_pready      clock to output  551.5     529.8   -21.7
SS      div_phase       clock to output  654.0     649.9   -4.1
SS      beam_tdata[0]   clock to output  584.1     no arc
SS      beam_tvalid     clock to output  601.5     no arc
SS      div_sync        setup            17.4      13.8    -3.6
SS      apb_pwdata[0]   setup            -177.3    -200.8  -23.5
SS      ant_tdata[0]    setup            15.5      no arc
FF      apb_prdata[0]   clock to output  345.4     341.0   -4.4
FF      apb_pready      clock to output  334.8     320.9   -13.9
FF      div_phase       clock to output  382.9     377.1   -5.8
FF      beam_tdata[0]   clock to output  353.8     no arc
FF      beam_tvalid     clock to output  364.1     no arc
FF      div_sync        setup            9.0       6.9     -2.1
FF      apb_pwdata[0]   setup            -135.4    -149.4  -14.0
FF      ant_tdata[0]    setup            -54.0     no arc
======  ==============  ===============  ========  ======  ======

The database's setup figures are taken without clock uncertainty.  The
models are optimistic by 2 to 24 ps and have no arcs for the ports on
clk_io (runs/run12.rst, section 5.3).  The check fails (10 of 16 arcs
missing or more than 10 ps apart) and stays in as a listed miss; the
clk_io ports' budgets are in the integration notes.

6. Unchecked or open
--------------------

- The release verdict rests on run 14's `make signoff` at cd5ab0d and
  the sign-off runs at later commits on its database, not on a
  `make signoff` of the release commit (section 1).  Run 15, added
  after the release, is that run at a commit with the same flow inputs,
  and ends SIGNOFF PASS by itself.
- The routed check does not repair; a miss there fails `make signoff`.
- The Liberty models' missing clk_io arcs and optimistic arcs (section 5).
- The fakeram macros have typical-only Liberty: paths through them, the
  macros' power (91.2 mW of 120.0 mW) and the drop are estimates.
- The timing loop's asymmetry (review S8) is not fixed in this release;
  review rows R7, S2 and S3 stay open as doc/design_review.rst gives them.
- The size is about twice the first estimate (105,331 synthesized cells).
