Run 19: weight bank and start-word repairs, crossing registers on late leaves
==============================================================================

Run 19 is the one new layout of the RTL with the weight bank's contention
and the start words repaired (08d8f30), through the flow of f4143cf, whose
tree stage puts clk_dfe's crossing registers on late leaves. It also
carries the flow changes that no run had used before: the shift sessions'
port reference chosen as sign-off chooses it, the 25 ps port hold margin,
and the routed ECO that repairs.

Its first sign-off (sections 4 to 6) read the detailed router's database,
because the routed ECO stopped in its third session, and failed on two hold
endpoints at FF. The stage was fixed (f052c4f) and run again at 19135a2 on
the same router database, and the repaired database ends SIGNOFF PASS
with every own check passing (sections 7 to 9).

1. How it ran
-------------

- 11:47: ``make cts`` from a clean build folder at 08d8f30 (8 threads).
  Synthesis gave 106,244 cells by yosys's count (106,224 by sign-off's),
  and sign-off counts 107,225 placed cells on the final database.
- 12:37: the tree database of 08d8f30 served to measure the crossing pairs
  and the gated branches (section 2). The worktree then moved to f4143cf,
  which changes only the tree stage's hook and its settings, and
  ``make redo-cts && make signoff`` ran in it. ORFS found synthesis,
  floorplan and placement up to date.
- The tree took 23 minutes, global routing 10, the global-route repair
  3 sessions, and the detailed router 71 minutes (peak 36.6 GB), ending
  with 0 violations.
- The routed ECO stage failed in its third session (section 4), and the
  target went on from the detailed router's database: final stage, GDS,
  views, power sources, `signoff run` in full (35 minutes) and the own
  checks.
- 18:12 the next day: the worktree moved to 19135a2 (f052c4f's routed ECO;
  no other input of the flow changed since f4143cf) and ran ``make eco`` on
  the same build folder, then the final stage, GDS, views, power sources,
  `signoff run` in full and the own checks, as the tail of ``make
  signoff`` does. Before sign-off started, the worktree moved to 6d86963,
  which empties the pending list and adds the bench's weight-access check
  (a0893c7); neither touches an input of the flow. The ECO took 90
  minutes, the final stage to the views 28, sign-off 27 and the own checks
  28.

2. The tree
-----------

Run 18's worst crossing pair was -92.5 ps (clk_dfe configuration registers
into a late clk_trk branch). On the tree database of 08d8f30 (placement
estimate, slow corner) the pairs read as follows, before and after the new
step applied by hand to a copy of that database:

=======================  ===========================  ===========================
crossing                 before                       after
=======================  ===========================  ===========================
clk_dfe to clk_trk       -88.6 to -37.9 ps, 28 over   -54.8 to -14.8 ps, 0 over
clk_dfe to clk_io        -82.2 to -30.0 ps, 2 over    -46.6 to -6.4 ps, 0 over
clk_io to clk_dfe        +28.9 to +82.7 ps, 3 over    +6.2 to +44.5 ps, 0 over
clk_trk to clk_dfe       +52.4 to +79.5 ps            +30.2 to +58.0 ps
clk_dfe data registers   24.9 ps                      54.6 ps
=======================  ===========================  ===========================

The worst pairs started at u_ingress/out_toggle and the start words, on
clk_dfe leaves 15 to 20 ps before its mean. The architecture asks for the
clk_dfe side of every crossing on late leaves, so the tree stage now moves
those registers behind copies of their leaf drivers until they lie about
25 ps after clk_dfe's mean. A first version put delay cells in front of
them and overshot (the last cell drove up to 30 registers), which took the
clk_dfe data registers to 95.8 ps of skew; the copies of the leaf driver
add one light stage each.

A step that moved clock gates up their trees was tried on the same
database and dropped, because every gated branch's mean lay within 8 ps
of its tree's there. Run 18's late tracker branch was late only with
extracted parasitics.

The tree stage of run 19 reported::

   [INFO FLW-0939] 54 delay buffers for clk_dfe's crossing registers in 2 rounds, aim 285.4 ps
   [INFO FLW-0954] clk_dfe: 5 root delay buffers, root BUFx5_ASAP7_75t_SL, mean insertion 379.2 ps (target 382)
   [INFO FLW-0954] clk_trk: 2 root delay buffers, root BUFx5_ASAP7_75t_SL, mean insertion 439.7 ps (target 439)
   [INFO FLW-0954] clk_io: 3 root delay buffers, root BUFx3_ASAP7_75t_SL, mean insertion 430.3 ps (target 429)
   [INFO RSZ-0032] Inserted 5117 hold buffers.

and on its database the worst pairs read -63.4 ps (clk_dfe to clk_trk)
and +53.2 ps (clk_io to clk_dfe), with the clk_dfe data registers over
54.4 ps.

3. Global and detailed routing
------------------------------

Global routing had no overflow. The repair at global route read shift
hold at -2.2 ps at FF (17 hold buffers) and +4.8 ps at SS after it (3
more), and func setup at -10.4 ps, which 3 cells took to +11.0 ps. The
detailed router ended with 0 violations.

4. The routed ECO
-----------------

The routed check read func setup at SS at +30.8 ps (nothing to repair) and
func hold at FF at -1.7 ps. Its repair added one hold buffer, routed the 2
changed nets again (a pin without an access point, DRT-1231, added its net
to them), kept 108,233 other nets' wires (54 changed by the router, 0
lost) and read +1.1 ps after; the router took four iterations (166
markers in the first, 0 in the last), about 30 minutes. The next session,
shift at FF, read hold at -0.3 ps and stopped in its repair::

   [INFO FLW-0977] eco shift: setup n/a ps, hold -0.3 ps, n/a slew or capacitance misses: repair on the routed database, 108290 routed nets, 10607327 wire entries
   [INFO FLW-0973] eco shift: 108290 detailed wires detached, 135044 filler cells removed
   [ERROR EST-0104] inconsistent parasitics state
   Error: eco.tcl, 378 EST-0104

so the target went on from the detailed router's database (5_3_fillcell),
as its recipe does when the ECO stage fails, and the func session's
repair was not used either. The error was reproduced on a copy of the
func session's output database: the estimator still holds nets made
invalid by the wire and filler edits when repair_timing starts. Calling
repair_design first did not help, nor did clearing the nets' global-route
guides. The first session of trial B had passed its database on unchanged,
which is why its shift session had not met this.

5. Sign-off
-----------

The target's `signoff run` in full ended::

   SIGNOFF FAIL ulbf (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

with the failed items::

   fail hold/func/FF: -0.001742 ns (at least 0), u_tracker/u_correlator/corr_imag[23]$_DFFE_PP_/QN to u_loop_ctrl/bank_imag_q[23]$_DFF_P_/D; 1 of 20963 endpoints miss
   fail hold/shift/FF: -0.000314 ns (at least 0), u_ingress/start_inc[11]$_SDFFE_PP0P_/QN to u_loop_ctrl/g_beam[0].integral_freq_q[11]$_SDFFE_PP0P_/D; 1 of 20966 endpoints miss
   fail synth_cells: 1.0622e+05, recorded as 1.0376e+05 (within 2.08e+03)
   fail wire_length_um: 5.163e+05, recorded as 4.9895e+05 (within 9.98e+03)

Both hold misses are the ones that the routed check had read (-1.7 and
-0.3 ps), so since 97e951e the check and sign-off agree to the tenth of a
picosecond on this database. The record check failed on figures that the
repairs moved (192 start-word registers and their multiplexers, 2.4% more
cells); ``signoff run --only size,routing --record`` on run 19's database
wrote them to runs/signoff.csv.

Everything else passes: bench 17 of 17 with throughput 8.000, 68.376 ns
transfer to transfer, 72.446 ns antenna to beam and 58 samples from symbol
end to new words; gate-level 24 of 24; coverage 99.19% of lines and 98.84%
of branches; mutants 30 of 30 and 16 of 20; equivalence, crossings,
clocks (clock-pin slew 58.2 ps at TT against 60 ps), electrical, routing,
LVS, IR drop 1.84% (11.6 mV) and DRC with 0 markers in 106 of the 529
windows.

=========================================  ===========================  ===========================
figure                                     run 18                       run 19
=========================================  ===========================  ===========================
setup, func, SS / TT / FF                  +33.9 / +140.3 / +193.9 ps   +30.8 / +153.3 / +206.9 ps
hold, func, SS / TT / FF                   +12.4 / +6.9 / +2.9 ps       +9.4 / +6.0 / **-1.7 ps**
hold, shift, SS / TT / FF                  +10.7 / +6.9 / **-4.5 ps**   +5.3 / +3.8 / **-0.3 ps**
mean insertion clk_dfe / clk_trk / clk_io  361.1 / 408.1 / 408.4 ps     358.6 / 408.3 / 415.3 ps
skew clk_dfe / clk_trk / clk_io (data)     26.4 / 69.7 / 40.2 ps        56.5 / 68.8 / 46.7 ps
skew at crossing pairs                     **-92.5 ps**                 -75.2 ps
clock-pin slew, TT                         48.9 ps                      58.2 ps
routed utilization of the L                53.91%                       54.60%
synthesized cells                          103,761                      106,224
placed cells                               104,958                      107,225
power, workload, SS                        120.0 mW                     121.0 mW
static drop, worst rail                    1.73%                        1.84%
=========================================  ===========================  ===========================

The clk_dfe data registers now span 56.5 ps, since its crossing
registers sit about 25 ps late by design.

6. Own checks
-------------

Inside the target (scripts of f4143cf): the model tests, case check,
four-state runs on the RTL and the final netlist with their faults,
check-routed, scan shift (8 chains, 9,915 flops, 3,466 scan_clk cycles)
with its fault, and clock-check passed. clock-check read::

   PASS insertion_clk_dfe  mean 358.6 ps, band 332.5 to 367.5 ps
   PASS insertion_clk_trk  mean 408.3 ps, band 399.0 to 441.0 ps
   PASS insertion_clk_io   mean 415.3 ps, band 399.0 to 441.0 ps
   PASS skew_clk_dfe       56.5 ps over the data registers, limit 80 ps
   PASS skew_clk_trk       68.8 ps over the data registers, limit 80 ps
   PASS skew_clk_io        46.7 ps over the data registers, limit 80 ps
   PASS crossing_skew      worst -75.2 ps over 21605 register pairs, limit 80 ps

slvt-share (23.80% of 107,225 cells) and utilization (54.60% of the L)
passed, and clocks-fault rejected its three cases. crossings failed on the
same two hold misses (func clk_trk to clk_io -1.7 ps, shift clk_dfe to
clk_io -0.3 ps at FF); its table is kept as runs/crossings19.rst
(generated by scripts/crossings/run_crossings.sh), and doc/crossings.rst
keeps release 1.0's table until a release 1.1 run is signed off.
views-check passed and its fault cases were rejected, fourstate-netlist
passed with its fault rejected, and latency-sweep read every transfer
alignment within 81.4 ns (worst 78.958 ns referred, alignments 6 and 9),
with latency-sweep-fault rejecting each fault. port-arcs read 80 arcs at SS and FF with
none missing or over 10 ps apart, and its fault target ran. The target
ended with exit status 2, printing "eco: the routed repair failed;
sign-off read the router's database".

routed19.png shows run 19's routed block with its signal wires
(``flow/save_image.tcl`` on its 6_final.odb).

After the target, the checks of 54187bd ran on run 19's database:
check-routed walks the 8 chains (lengths 1491 1492 1540 82 1140 1491
1138 1541) from scan_in[k] to scan_out[k], each flop on one chain and each
chain on one clock tree, and passes. clock-check of 54187bd, which takes the
macro clock pins into each domain's skew, read::

   PASS skew_clk_dfe       56.5 ps over 2279 data registers and 8 macro clock pins, limit 80 ps
   PASS skew_clk_trk       78.3 ps over 4474 data registers and 12 macro clock pins, limit 80 ps
   PASS skew_clk_io        46.7 ps over 3081 data registers and 0 macro clock pins, limit 80 ps
   PASS macro_clock_pins   20 macros, 0 without an arrival of clk_dfe, clk_trk or clk_io

The weight macros' clock pins lie at 340.2 to 359.1 ps and the tracking
macros' at 402.4 to 463.3 ps; the latest tracking macro sets clk_trk's
figure, 1.7 ps inside the limit.

7. The routed ECO again
-----------------------

``make eco`` of 19135a2 ran its five sessions on the router's database
(5_3_fillcell). func at SS found nothing to repair (+30.8 ps). func at FF
repeated the first attempt: one hold buffer, 2 nets routed again, +1.1 ps.
shift at FF, where the first attempt had stopped, now read the extracted
parasitics again after its edits and repaired::

   [INFO FLW-0977] eco shift: setup n/a ps, hold -0.3 ps, n/a slew or capacitance misses: repair on the routed database, 108290 routed nets, 10607327 wire entries
   [INFO FLW-0971] eco shift: 1 new or resized cells (1 added, 0 resized)
   [INFO FLW-0972] eco shift: 2 nets to route again
   [INFO FLW-0980] eco shift: other nets' wires: 108216 kept, 73 changed by the router, 0 lost
   [INFO FLW-0982] eco shift: setup n/a ps, hold 1.6 ps, n/a slew or capacitance misses after the routed repair

shift at SS (+4.9 ps) and the closing func session at SS (+30.8 ps) passed
their databases on unchanged. The following table gives each repairing
session.

==================  =========  =========  ========  ===========================  =========================
session             before     after      cells     router markers by iteration  other nets' wires
==================  =========  =========  ========  ===========================  =========================
func, FF (hold)     -1.7 ps    +1.1 ps    1 buffer  166, 139, 135, 1, 0          108,233 kept, 54 changed
shift, FF (hold)    -0.3 ps    +1.6 ps    1 buffer  82, 80, 80, 2, 2, 0          108,216 kept, 73 changed
==================  =========  =========  ========  ===========================  =========================

No wire of another net was lost in either session. Each router pass took
about 29 minutes at 8 threads with a peak of 37.6 GB.

8. Sign-off of the repaired database
------------------------------------

`signoff run` in full on the repaired database ended::

   SIGNOFF PASS ulbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst hold endpoints at FF are now u_tracker/u_correlator/corr_imag[42]
into u_loop_ctrl/bank_imag_q[42] in func (+1.5 ps) and u_ingress/start_mu[4]
into u_loop_ctrl/g_beam[0].mu_q[4] in shift (+1.6 ps). The record check
passed 19 of 19 against runs/signoff.csv as written after the first
sign-off. The bench ran with the weight-access trials of a0893c7 (17 of 17,
the figures unchanged), and so did the 24 gate-level runs on the
synthesized and final netlists, which all pass. DRC read 0 markers in the
106 windows of the default draw; two further draws on the same database
are given in section 9.

=========================================  ===========================  ===========================
figure                                     first sign-off               repaired
=========================================  ===========================  ===========================
setup, func, SS / TT / FF                  +30.8 / +153.3 / +206.9 ps   +30.8 / +153.0 / +206.8 ps
hold, func, SS / TT / FF                   +9.4 / +6.0 / **-1.7 ps**    +9.3 / +6.3 / +1.5 ps
setup, shift, SS                           +797.2 ps                    +797.2 ps
hold, shift, SS / TT / FF                  +5.3 / +3.8 / **-0.3 ps**    +4.9 / +3.4 / +1.6 ps
clock-pin slew, TT                         58.2 ps                      58.2 ps
static drop, worst rail (VDD)              1.84%                        1.84%
power, workload, SS                        121.0 mW                     121.0 mW
wire length                                516,300 um                   516,308 um
placed cells                               107,225                      107,227
sign-off                                   **FAIL** (27 passed)         PASS (29 passed)
=========================================  ===========================  ===========================

9. Own checks of the repaired database
--------------------------------------

All own checks of ``make signoff`` passed, and the script ended with status
0. clock-check read::

   PASS insertion_clk_dfe  mean 358.6 ps, band 332.5 to 367.5 ps
   PASS insertion_clk_trk  mean 408.4 ps, band 399.0 to 441.0 ps
   PASS insertion_clk_io   mean 415.4 ps, band 399.0 to 441.0 ps
   PASS skew_clk_dfe       55.0 ps over 2279 data registers and 8 macro clock pins, limit 80 ps
   PASS skew_clk_trk       78.5 ps over 4474 data registers and 12 macro clock pins, limit 80 ps
   PASS skew_clk_io        47.3 ps over 3081 data registers and 0 macro clock pins, limit 80 ps
   PASS macro_clock_pins   20 macros, 0 without an arrival of clk_dfe, clk_trk or clk_io
   PASS crossing_skew      worst -75.4 ps over 21605 register pairs, limit 80 ps

The skew figures differ from the first pass by up to 1.5 ps. The two ECO
sessions changed the wires of 127 other nets, and which of those are clock
nets was not examined. The crossing table passes in both modes at SS and
FF with no negative slack. Its worst hold is clk_trk to clk_io in func
(+1.5 ps at FF) and clk_dfe to clk_io or pclk in shift (+1.6 ps at FF),
and it is now doc/crossings.rst.
check-routed (8 chains, lengths 1491 1492 1540 82 1140 1491 1138 1541),
scan shift through every chain (9,915 flops, 3,466 scan_clk cycles),
slvt-share (23.80% of 107,227 cells), utilization (54.60%), views-check,
four-state runs on the RTL and the final netlist, the latency sweep (worst
78.958 ns referred) and port-arcs (0 of 80 arcs missing or over 10 ps
apart) passed, and each fault target rejected its bad inputs.

``signoff run --only drc --seed 2`` and ``--seed 3`` drew further windows
on the repaired database; they are listed in the following table.

=======  ==============  =======
seed     windows         markers
=======  ==============  =======
default  106 of 529      0
2        106 of 529      0
3        106 of 529      0
=======  ==============  =======

Which windows the three draws share was not examined, so together they
judge between 106 and 318 of the 529 windows.

routed19.png shows the repaired block (``make image-routed`` on its
6_final.odb, saved under that name).

10. Not run or unchecked
------------------------

- No `signoff run --release` was run, and runs/rtl_freeze.rst was not
  renewed: the release steps were not part of this work.
- The repaired database comes from the router's database of the first
  pass and a routed ECO of a later commit, not from one clean ``make
  signoff``. The flow inputs of every stage before the ECO are the same at
  6d86963, so a clean run should repeat it, but that was not run.
- A restart of one beam within about 50 ns of its start (two CTRL writes)
  would load the loop filter with the second start's words before the
  first start reaches it. The first start is flushed before any loop
  update, so no beam sample changes, but MU and INC read the second
  start's words early. Reasoned only, not simulated.
- clk_trk's skew over its registers and macro pins (78.5 ps) and the
  crossing pairs (-75.4 ps) pass with little room.
