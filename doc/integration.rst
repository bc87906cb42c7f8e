..
   ============================================================================
   integration.rst : notes for chip integration
   ============================================================================

=============================
ULBF integration notes
=============================

1. Placement and pins
=====================

The block is an L: its bounding box less the north-east 40% of the width by
45% of the height, which is kept free of cells and wires for the framer. The
abstract carries that notch as an obstruction on every layer. Pins keep the
team's order, given in the following table.

================================ ========================================================
edge                             pins, in order
================================ ========================================================
west, south to north             div_sync, ant_tready, ant_tvalid, ant_tuser[1:0],
                                 ant_tdata[0..159]
notch floor, west to east        div_phase, sc_valid, sc_ready, sc_beam[1:0], sc_set[3:0],
                                 beam_tvalid, beam_tready, beam_tlast, beam_tuser[1:0],
                                 beam_tdata[0..63]
south, west to east              scan_in[7:0], scan_en, test_mode, scan_clk, clk_dfe,
                                 rst_n, pclk, presetn, apb_psel, apb_penable, apb_pwrite,
                                 apb_paddr[11:0], apb_pwdata[31:0], apb_prdata[31:0],
                                 apb_pready, apb_pslverr, scan_out[7:0]
================================ ========================================================

Signals and clocks use M1 to M7. The supply pins are the block's M8 and M9
straps, which the chip feeds from its bump grid at a 50 um pitch per rail.

2. Clocks
=========

clk_dfe enters at the south edge and must arrive from the same root as the
neighbours' clk_dfe. The block's insertion delay is 350 ps to its clk_dfe
registers and 420 ps to its clk_trk and clk_io registers, at the slow corner,
to match the neighbours. clk_trk and clk_io are made inside the block.

The following table gives the mean insertion of release 1.0 (run 14) with
extracted parasitics: at SS from the project's skew script (data
registers), and at FF from signoff's clocks check (its mean clock
arrival). The bands apply at SS.

========  ==========  ===================  ==========  ==========
clock     target      band (5%)            SS          FF
========  ==========  ===================  ==========  ==========
clk_dfe   350 ps      332.5 to 367.5 ps    358.7 ps    223.3 ps
clk_trk   420 ps      399.0 to 441.0 ps    407.0 ps    256.5 ps
clk_io    420 ps      399.0 to 441.0 ps    405.1 ps    256.8 ps
pclk      none        none                 351.7 ps    225.1 ps
========  ==========  ===================  ==========  ==========

pclk's figures are signoff's at both corners. Each mean lies inside its
band. pclk's tree is brought near clk_dfe's insertion, so that in shift
mode the APB outputs leave with the other registers.

``pclk`` is asynchronous to clk_dfe. ``scan_clk`` runs at 100 MHz and is used
in shift mode only (section 5).

3. Resets
=========

3.1 Lengths and release
-----------------------

``rst_n`` resets the datapath and its registers, and ``presetn`` resets the
APB bridge. Both are active low, may be asserted asynchronously and are
released inside the block by their own synchronizers. Their minimum low
times are given in the following table, from the block specification,
section 3.3 (Minimum lengths).

=========  ============================  ===============
reset      minimum low time              clocks running
=========  ============================  ===============
rst_n      64 clk_dfe cycles (52.1 ns)   clk_dfe, pclk
presetn    4 pclk cycles                 pclk
=========  ============================  ===============

The rst_n figure covers the 10 clk_dfe cycles in which the reset reaches
every datapath register and the three pclk cycles (37 clk_dfe cycles) in
which the APB bridge sees it and abandons a request, so it holds only with
both clocks running.

Inside the block the clk_io domain leaves reset first, on a clk_io edge.
clk_dfe and clk_trk follow on their next edges, both before the next clk_io
edge, so no domain receives a transfer from one that left reset earlier
(block specification, section 3.1, Datapath reset). The APB bridge leaves
reset on the third pclk edge after ``presetn`` rises (section 3.2, APB
reset). The chip need not order the two resets. They may be asserted
together, in any order and overlap, each for at least its own minimum
length.

``ant_tready`` and ``sc_ready`` are 0 while the clk_io logic is in reset, so
no stream transfer is accepted then. An APB access to any register but ID
ends with PSLVERR while the datapath is in reset (interface specification,
section 3, Registers). A reset by ``rst_n`` alone keeps the weight macros'
contents, and one by ``presetn`` alone keeps the datapath and its registers.

3.2 Divider alignment
---------------------

Every reset by ``rst_n`` needs one ``div_sync`` pulse, at power-up and after
shift mode. Before the first such pulse the divided clocks are unknown. The
pulse timing of the block specification, section 3.3 (Minimum lengths), is
given in the following table, in clk_dfe cycles from the fall of ``rst_n``,
with R the cycle at which ``rst_n`` rises.

=====================================  ===================================
event                                  clk_dfe cycle
=====================================  ===================================
``rst_n`` falls                        0
``div_sync`` high for one cycle        from 8 to R - 8
``rst_n`` rises                        R, at least 64
=====================================  ===================================

clk_trk and clk_io rise on the clk_dfe edge that follows the edge at which
the pulse is sampled. The neighbours' dividers must load on the same rule,
so that all clk_io rise on the same clk_dfe edge (interface specification,
section 2, Clock phase at the boundary). ``div_sync`` has an input budget
of 330 ps on clk_dfe. A pulse outside reset does not move the divider, and
one that disagrees with the running phase sets DIV_MISMATCH. ``div_phase``
is 1 in the clk_dfe cycle before each clk_io rising edge, for a check of the
phase at the chip level.

3.3 Shift mode
--------------

Shift needs neither reset, because the scan flops have no asynchronous reset
(section 5.2) and in shift mode their scan input bypasses the synchronous
resets. The shift simulation holds both resets low. Shift leaves every
register on the chains in the state shifted in, including the divider, the
``div_sync`` register and the APB bridge on the pclk chain. Before
functional use ``test_mode`` must return to 0, and both resets must then be
applied as at power-up, each for its minimum length with its clocks running
and ``rst_n`` with its ``div_sync`` pulse.

4. Timing loop in release 1.1
=============================

Release 1.1 moves the resampler's reference point. The loop word mu (the
16-bit word of MU and MU_INIT, in units of 1/65536 sample) now gives
y[n] = x(n - 0.5 + mu), with mu in [-0.5, 0.5), so that every interpolation
point lies in the central interval of the cubic interpolant (block
specification, section 4.5, Tracker). Nominal timing is still at
mu = 0. Each beam sample then lies half a sample after the antenna timing of
its index, a fixed delay of 4.07 ns that is included in the antenna-to-beam
latency figure (block specification, section 5.1, Antenna sample to beam
sample).

The timing discriminator compares the correlation magnitudes at the
expected symbol end and one sample later, so a beam in lock has its symbol
end half a sample after the expected end (block specification, section
4.6, Loop control). The whole-sample position of the expected end is still
kept by the DDC.

At mu = 0 the half-sample interpolation attenuates the edges of the
occupied band, so PEAK reads about 20% lower there than with mu near either
end of its range. THRESHOLD is compared with the same magnitude, so a
threshold chosen from PEAK readings should allow for that spread.

MU_INIT still gives mu at a beam's start (0 for nominal timing), MU_SAT
still flags a saturated timing step, and new words still apply at symbol
index 48 of the next symbol. The ports and registers are those of release
1.0.

5. Test
=======

5.1 Ports and modes
-------------------

The test ports are listed in the following table. They are on the south
edge, in the order of section 1.

============  =====  =====  =============================================
port          dir    width  function
============  =====  =====  =============================================
scan_clk      in     1      shift clock, 100 MHz
test_mode     in     1      static, 1 selects scan_clk on all four clock
                            muxes
scan_en       in     1      static, 1 selects every scan flop's scan
                            input and opens every clock gate
scan_in       in     8      chain inputs, bit k feeds chain k
scan_out      out    8      chain outputs, bit k ends chain k
============  =====  =====  =============================================

With ``test_mode`` and ``scan_en`` both 1, scan_clk clocks every register and
the eight chains shift from ``scan_in`` to ``scan_out``. The divided trees
then lose the divider's delay, and a matched delay on the test input of
their clock muxes keeps hold between the trees close to its functional
value. The constraints cover the two modes of the block specification,
section 2.3 (Modes), func and shift. A capture cycle (``test_mode`` 1,
``scan_en`` 0) is not constrained.

5.2 Chains
----------

Every flip-flop except those of the synchronizers is a scan flop, and each
chain holds the flops of one clock tree. The scan flops have no
asynchronous set or reset. The kit's scan flop (SDFH) drives only QN, so
every flop inverts the bit that it passes on, and a chain of odd length
delivers the inverse of its input at ``scan_out``. The chains are
stitched by location at global placement, so their order and lengths
follow each run. The following table lists the chains of release 1.0
(run 14, 9,787 scan flops) and of run 19 on the release 1.1 RTL (9,915
scan flops).

=====  ===============================  ========  ======  ========  ========  ========
chain  ports                            clock     flops   inverted  clock     flops
                                        1.0       1.0     1.0       run 19    run 19
=====  ===============================  ========  ======  ========  ========  ========
0      ``scan_in[0]``, ``scan_out[0]``  clk_trk   1,489   yes       clk_trk   1,491
1      ``scan_in[1]``, ``scan_out[1]``  clk_io    1,590   no        clk_trk   1,492
2      ``scan_in[2]``, ``scan_out[2]``  clk_trk   1,490   no        clk_io    1,540
3      ``scan_in[3]``, ``scan_out[3]``  pclk      82      no        pclk      82
4      ``scan_in[4]``, ``scan_out[4]``  clk_trk   1,489   yes       clk_dfe   1,140
5      ``scan_in[5]``, ``scan_out[5]``  clk_dfe   1,030   no        clk_trk   1,491
6      ``scan_in[6]``, ``scan_out[6]``  clk_dfe   1,027   yes       clk_dfe   1,138
7      ``scan_in[7]``, ``scan_out[7]``  clk_io    1,590   no        clk_io    1,541
=====  ===============================  ========  ======  ========  ========  ========

In run 19, chains 0, 5 and 7 (odd length) deliver the inverse of their
input at ``scan_out``. The longest chain sets the load time: 1,590 scan_clk
cycles in release 1.0 and 1,541 in run 19 (15.9 and 15.4 us at 100 MHz).
The flow writes the shift order to ``scan_chains.txt`` in its results
folder, one line per flop with its position from ``scan_in`` and whether
its QN holds the inverse of the bit that entered the chain; a chip-level
pattern set must be made from that file of the release's own run.

5.3 Shift timing
----------------

The shift constraints time every input but the clocks and resets, and every
output, against scan_clk as in the following table. Budgets count from
scan_clk's mean arrival at the registers, and scan_clk carries 300 ps of
setup and 8 ps of hold uncertainty.

=====================================  =========  =========  =========
ports                                  direction  max delay  min delay
=====================================  =========  =========  =========
``scan_in`` and the other inputs       in         5000.0 ps  0.0 ps
``scan_out`` and the other outputs     out        5000.0 ps  0.0 ps
=====================================  =========  =========  =========

Shift-mode timing of release 1.0 at sign-off, with extracted parasitics, is
given in the following table (run 14, whose database run 15 repeated bit for
bit).

=========================  =================================================
figure                     release 1.0
=========================  =================================================
setup, SS                  +4,157.7 ps
hold, SS / TT / FF         +8.5 / +8.7 / +1.6 ps
worst hold endpoint, FF    ``scan_in[4]`` to the SI pin of
                           ``u_tracker/g_beam[1].history_2_q[18]``
=========================  =================================================

Hold between the trees in shift mode is listed by tree pair in the crossing
table, section 3 (Shift mode). The shift simulation of the final netlist
fills every chain with a pseudo-random sequence, shifts fixed patterns
through it and checks each ``scan_out`` at the chain's recorded length and
inversion. It passed on release 1.0 (run 14) in 3,564 scan_clk cycles.

6. Hand-off views
=================

``make views`` writes the GDS, LEF, the final netlist, and a Liberty timing
model and SPEF at the slow, typical and fast corners, each corner from a
session with that corner alone loaded, and the SDC of both modes. The
models are written from the functional constraints without the ports'
driving cell, so the chip level supplies its own drivers. They carry no
clock uncertainty. Figures that rest on the fakeram macros, whose Liberty
is typical only, are estimates.

The ports timed on clk_io (the ``ant_``, ``sc_`` and ``beam_`` groups)
have arcs related to ``clk_dfe``, from the clk_dfe edge on which clk_io
rises: the edge that ends the clk_dfe cycle in which ``div_phase`` is 1.
The model writer relates an arc only to a clock whose source is a port,
and clk_io is made by a divider inside the block, so the views' session
puts clk_io on the ``clk_dfe`` port with that edge; each port arc is then
set to the database's own figure in the same session. Setup and hold
values include the block's derates, clock-to-output values none. Each
corner also has an early model (``ulbf_CORNER_early.lib``) with the early
clock-to-output, to be read as the minimum library for hold at the chip
level. The other ports' arcs are related to ``clk_dfe`` and ``pclk`` as
before.

At the chip level, a clk_io register and such an arc meet once every four
clk_dfe cycles, so the paths through these ports take a multicycle of 4 for
setup and 3 for hold on clk_dfe, which gives them the clk_io period. That
setting was tried only on a chip-level top with one register of its own;
no full chip has been timed with the models.

The ports were closed to the following budgets, counted from clk_io's mean
arrival at the block's registers:

===============================================================  =========  =========  =========
ports                                                            direction  max delay  min delay
===============================================================  =========  =========  =========
``ant_tvalid``, ``ant_tdata``, ``ant_tuser``                     in         1470.0 ps  0.0 ps
``sc_valid``, ``sc_beam``, ``sc_set``                            in         1630.0 ps  0.0 ps
``beam_tready``                                                  in         1627.6 ps  0.0 ps
``ant_tready``, ``sc_ready``                                     out        1627.6 ps  0.0 ps
``beam_tvalid``, ``beam_tdata``, ``beam_tuser``, ``beam_tlast``  out        1300.0 ps  0.0 ps
===============================================================  =========  =========  =========

``make port-arcs`` compares the port arcs of the slow and fast models with
the database's own figures and fails on any arc more than 10 ps off or
missing; ``make port-arcs-fault`` shows that it rejects a shifted setup arc,
a removed arc and an unfinished session. Both are among the own checks of
``make signoff``. Their figures for a release are in its release record.

7. Power
========

On the sustained workload at SS, release 1.0 (run 14) draws 120.0 mW,
91.2 mW of it in the macros. The macro figure comes from the fakeram
models' typical-only Liberty on the workload's activity (4.9 mW a weight
macro, 4.3 mW each other macro) and is an estimate. It is over twice the
specification's assumption of 1.5 mW per 64x21 and 2.5 mW per larger
macro (42 mW in all), so the drop below is pessimistic against that
assumption. With each rail fed at points across 16 um pads on a 50 um
pitch, the static drop at SS is 1.73% on VDD (10.9 mV) and 1.30% on VSS
(8.2 mV), both at weight macros. That is 58% and 43% of the block's 3%
limit; the drop of the chip's own grid comes on top.

8. Open items
=============

The following are open on the database of release 1.0 (run 14):

- The Liberty models have no arcs for the ports on clk_io, and some
  arcs are up to 24 ps optimistic against the database (section 6).
- Hold at FF has 1.7 ps (func) and 1.6 ps (shift) to spare, both on
  scan-input paths; the chip's scan_in drivers should not arrive earlier
  than the block's mean clock arrival.
- The fakeram macros have typical-only Liberty: the paths that touch
  them, the macros' power and the static drop are estimates.
- The timing loop of release 1.0 under-corrects a positive mu (design
  review S8). Release 1.1 moves the interpolation point into the central
  interval, with the same look-ahead (section 4).
- The chain order file is not among the hand-off views, and no rule is
  given for changing ``test_mode`` while the clocks run (section 5).
- The SDC of both modes sources the sign-off command's Tcl procedures
  from its installation (``/opt/signoff/sdc.tcl``), which the chip level
  needs in order to read them.
