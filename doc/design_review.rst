..
   ============================================================================
   design_review.rst : findings against the plan and their cover
   ============================================================================

=======================
ULBF design review
=======================

1. Scope
========

The plan was reviewed against the requirements before design work, by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. A second pass took six more cases from the plan and the
requirements, and the reference model added two more. Each finding below was fixed in the specification, and the last
column names the test or run that covers it. The status column says whether
that test or run has been made on the current design and passed. The
four-state runs are ``make fourstate``, and the bench runs are signoff's bench
check.

2. Findings
===========

The findings are listed in the following table.

==== ======== ============================================ ============================================ ============================= ==========
id   severity failing case                                 fix                                          cover                         status
==== ======== ============================================ ============================================ ============================= ==========
R1   high     An up-counter divider makes clk_io rise one  Divider encoding (trk, io) with both rising  four-state alignment run;     pass
              clk_dfe cycle after clk_trk, while the SDC   on the same clk_dfe edge, and generated      crossing table
              times clk_trk to clk_io at 1627.6 ps instead clocks with those edges (specification 2.2).
              of 813.8 ps.
R2   high     After reset the running sum subtracts stale  Fill counters force the product and the      bench run reset (traffic,     pass
              products from the macros, biasing both loops subtracted term to zero, and the sum adds    reset, traffic); gate-level
              for ever.                                    exactly the words it writes (4.5).           runs from random memories
R3   high     A disabled beam's clock gate stops weight    Weight banks on the free clock; gate enable  bench run enable              pass
              loads, resets and the antenna sequence.      includes the reset; enables change at a
                                                           symbol start (4.2).
R4   high     Long-prefix symbols look like late marks and ant_tuser[1], products of the first 64       bench run long_prefix         pass
              give a 65-sample plateau in the correlation. prefix samples left out, tlast after 548 or
                                                           580 beats (4.1, 4.5, 4.7).
R5   high     The tracking macros draw about 3.5 W/mm2,    Two macro groups under different bump sites, early drop run; signoff ir    passes
              about 6% drop with one feed point a bump.    feed points across each pad, straps sized
                                                           from an early drop run.
R6   high     A div_sync register on an ordinary leaf sees div_sync register and divider on one early   skew script; signoff clocks   pass
              about 250 ps of skew to the divider.         branch, listed as clocked apart (2.2).
R7   medium   A whole-sample peak offset cannot steer mu.  Fractional early-late discriminator at       bench run fractional; model   pass, 3.1
                                                           offsets 0 and +1 of the expected end,        closed-loop test (S8)
                                                           normalised by their mean (4.6, release 1.1).
R8   medium   A transfer accepted on the edge that enters  Ready gated by the synchronized reset        bench reset runs              pass
              reset is counted by the source and dropped;  without a register; release order (3.1).
              retimed resets release out of order.
R9   medium   The divider powers up unknown, and a         div_sync required in every reset; outside    four-state run; bench reset   pass
              disagreeing div_sync in traffic shortens a   reset it only sets DIV_MISMATCH (2.2).       run with a disagreeing pulse
              clk_io cycle.
R10  medium   A set swap reads the new bank before an APB  Active bank judged at the MAC's address      bench run swap and the APB    pass
              write, judged against the old flag, lands in stage; access only in a cycle without a read sweep around a swap
              it.                                          of that macro (interface 4).
R11  medium   In shift mode the divided trees lose the     Matched delay on the divided muxes' test     signoff slack in shift at FF  pass
              divider delay, and repair never sees shift   inputs; flow SDC with test_mode and scan_en
              hold across trees.                           free (2.3).
R12  medium   A macro turned R90 puts its M4 supply        Macros only in R0, MY, MX or R180, pins to   floorplan check; signoff      pass
              stripes parallel to the M5 straps.           channels facing the logic.                   macros
R13  medium   An outline sized from synthesized cells      Size from the scan-swapped netlist plus      utilization on the routed     pass
              reads near 60% when routed.                  hold, tree and port growth.                  design
S1   high     Symbols without signal drive both loops to   THRESHOLD per beam; below it, or at zero,    bench run noise_gap; model    pass
              random words.                                the words hold (4.6).                        test
S2   high     With mu in [0, 1) and nominal timing at 0,   y[n] = x(n - 0.5 + mu), mu in [-0.5, 0.5),   bench run fractional; model   pass, 3.1
              timing errors of one sign are never          nominal 0, in the central interval (4.5,     closed-loop test (drift
              corrected.                                   release 1.1).                                through zero both ways)
S3   high     The asynchronous assertion of the reset      Synchronizer output through two plain        bench reset runs; signoff     pass
              synchronizer reaches datapath registers,     clk_dfe flops, then retimed into clk_io,     crossings
              ready outputs and gate enables at any point  clk_dfe and clk_trk; only those copies are
              of a cycle.                                  used (3.1).
S4   medium   Disabling a beam loses its last beat and     A flush sample computes the look-ahead, and  bench run enable              pass
              tlast.                                       each gate closes after the last beat has
                                                           left its domain (4.2).
S5   medium   A datapath reset during an APB weight access Every access that meets a datapath reset     bench reset runs              pass
              can hang the APB bus.                        ends with PREADY and PSLVERR (3.1).
S6   medium   The clk_io phase after div_sync is not       clk_io rises on the edge after the sampling  four-state alignment run      pass
              defined and no port carries it.              edge; div_phase port (2.2, interface 2).
S7   high     An early-late difference about the largest   Discriminator at offsets -1, 0 and +1 of the model window test; every      pass
              correlation magnitude averages to nothing on expected end, frequency error at offset 0;   bench case
              random data (0.014 sample of mean error at a the maximum still sets PEAK and the
              0.3-sample delay), because the maximum falls threshold (4.6).
              away from the symbol end in about half the
              symbols.
S8   medium   The discriminator's own noise, about 0.85    Release 1.1: interpolation always in the     model tests of the response   pass, 3.1
              sample a symbol, needs small gains (a time   central interval, y[n] = x(n - 0.5 + mu),    curve and of the closed loop
              constant of about 24 symbols), and a         no extra look-ahead (4.5); discriminator at  (784 symbols, both signs,
              positive mu is under-corrected (about 0.28   offsets 0 and +1 (4.6). Tap selection by     drift); bench run fractional
              of it is seen, against 0.95 of a negative    the sign of mu was not taken: it needs one
              one), because the interpolant's taps sit     more sample (8.1 ns) against 3.3 ns of
              about -0.5.                                  latency margin (5.1).
==== ======== ============================================ ============================================ ============================= ==========

3. Status on the routed design
==============================

The first routed run (run 10 in runs/) and the second (run 11, on the
outline of the specification's limit) were checked by ``signoff run`` in
full and by the project's own scripts.  R1 is covered by the four-state
alignment runs, on the RTL and on run 10's and run 11's routed netlists,
and by the crossing table, whose clk_trk and clk_io rows are timed in one
clk_dfe period and are positive in both modes at both corners on run 11.
R12 passes the floorplan check and signoff's macros check, and R13 reads
54.03% on run 11's routed L core.

R11 was a miss on run 10: in shift mode hold failed from the clk_dfe tree
into the divided trees (-68.3 ps at SS on 618 endpoints), because the two
HB4 cells on the muxes' test inputs were about 108 ps slower at SS than the
divider path.  Run 11 gives those cells the thresholds that match the
divider path at both corners (within 3.3 ps at SS and 6.9 ps at FF), and
repairs shift-mode hold at global route with the shift constraints.  On
run 11 every shift-mode crossing between the trees is positive, and one
endpoint still misses hold in shift at FF (-4.9 ps, from scan_in[1]), so
R11 stays open with that figure.

R6 stays open because the skew script fails on clk_dfe's mean insertion
(370.9 ps, 3.4 ps over its band), although the divider and div_sync
registers arrive together on their early branch (42 to 46 ps) and every
skew figure passes on run 11 (22.3, 75.5 and 33.9 ps in the domains, -64.7
ps at crossing pairs).

R5 passes on run 12 (1.73% on VDD, 1.30% on VSS).  Run 11's worst node,
3.39% at a weight macro, came from the macro grid: each weight macro took
its whole current through the one core M6 strap that crossed its M5
straps.  The weight macros now have a grid of their own with M6 and M7 at
about half the core pitch (runs/run12.rst, section 1).

On run 12, R6 stays open because clk_trk's mean insertion is 398.3 ps,
0.7 ps under its band (clk_dfe 359.9 ps and clk_io 405.0 ps are in
theirs, and every skew figure passes: 30.3, 52.8 and 31.9 ps in the
domains, -67.3 ps at crossing pairs).  R11 stays open on one scan input
endpoint, -9.5 ps at FF and -4.9 ps at TT, which the repair at global
route read as met (runs/run12.rst, section 6).

On run 14 (runs/run14.rst), R6 and R11 pass.  The skew script passes in
full: mean insertion 358.7, 407.0 and 405.1 ps on clk_dfe, clk_trk and
clk_io, skew 29.5, 53.7 and 32.2 ps in the domains and -79.2 ps at
crossing pairs (limit 80 ps), and signoff's clocks check passes.
Shift-mode hold passes at every corner in signoff (+8.5 ps at SS, +8.7 ps
at TT, +1.6 ps at FF).  Run 12's miss lay behind a clock gate: OpenSTA
passes no edge through an ICG whose SE is held at 1, so the flow's shift
sessions had left every gated register unclocked and unrepaired.  They
now hold SE at the scan flops instead (runs/run13.rst).

On run 15 (runs/run15.rst), S3 passes: signoff's crossings check, which
holds every crossing and asynchronous input to a listed scheme and its
structure in the final netlist, passes with the reset synchronizer and its
retimed copies as the only paths from ``rst_n`` into the datapath. The
bench's resets runs (seeds 1 and 2), which assert ``rst_n`` in mid-traffic
at 24 points with an APB access in flight, pass on the RTL and on both
netlists. Being zero-delay simulations, they do not show where in a cycle
the assertion lands; the structure check covers that.

3.1 Release 1.1
---------------

R7, S2 and S8 are answered by the timing-loop change of release 1.1
(section 4). The model's tests of the discriminator's response curve and of
the closed loop pass: over 784 symbols with long-prefix symbols where NR
has them, a delay of +0.3 sample, a step to -0.3 and a drift back to +0.3,
the beam's residual timing settles at +0.038, -0.049 and +0.027 sample
against a tolerance of 0.106 sample derived from the discriminator's
noise. The bench's fractional run follows the model bit for bit on the RTL
with delays of both signs. Run 18 took the change through the full flow
(runs/run18.rst): the bench's 12 runs, the fractional run among them,
pass on the RTL, and all 24 gate-level runs pass on its synthesized and
final netlists, so R7, S2 and S8 are closed by run 18 together with the
model tests. Run 19, the layout of the RTL with the later weight-bank and
start-word repairs, is signed off after its routed ECO (one hold buffer in
each mode at FF), with crossing-pair skew at -75.4 ps against 80 ps.
Release 1.1 itself has not been released.

4. Timing-loop change for release 1.1
=====================================

The change of sections 4.5 and 4.6 of the specification was reviewed in two
passes. The first worked cases through the plan of the change with float
simulations of OFDM symbols (792 of 1,024 bins, both prefix lengths). The
second was made on the changed specification alone, against the
requirements (U rows). The ingress change that answers L1 (sections 4.1 and
5.1) was reviewed the same way, on the specification and the interface
alone, with cycle models of the ingress rule (V rows). The findings are listed in the following table.

==== ======== ============================================ ============================================ ============================= ==========
id   severity failing case                                 fix                                          cover                         status
==== ======== ============================================ ============================================ ============================= ==========
T1   high     78.1 ns plus half a sample is 82.2 ns, over  Latency referred to frame timing (fixed      bench workload figure         pass
              81.4 ns, and both transfers are on clk_io    half sample, whatever mu), counted from the  (78.96 ns referred, 74.9 ns
              edges, so removing a clk_dfe cycle moves     transfers; a completed beat goes to the      transfer to transfer)
              nothing.                                     port on its own clk_io edge (5.1).
T2   medium   A 10% bound on delay against mu rejects the  Judged on the closed loop; mu-to-delay       model tests of the response   pass
              fix, whose delay is about 1.245 mu at the    curve stated (4.5); gains from the slope at  curve, the mu-to-delay curve
              centre.                                      the centre, KP_T 15 and KI_T 5 (4.6).        and the closed loop
T3   medium   On a long-prefix window the sum at offset +1 Product at long-prefix index 1,088 formed    model test of the long-prefix pass, with
              holds a half-correlated product and the one  with the delayed sample halved (4.5).        response; bench run           the bias
              at offset 0 none, so e_t is biased (-114 at                                               long_prefix                   listed
              mu = 0) and the zero lies at mu = -0.5.
L1   high     The bench's workload keeps one alignment of  The head capture takes a sample from the     make latency-sweep (10        pass
              its transfers against the block's frame.     port register while the FIFO is empty, and   alignments of the workload)
              Over the ten alignments of the sustained     each FIFO entry takes its selections when
              pattern the transfer-to-transfer time        written, with no commit cycle (4.1); worst
              spreads from 71.6 to 81.4 ns, 85.5 ns        alignment 74.9 ns, 78.96 ns referred (5.1).
              referred (release 1.0: up to 84.7 ns).
U1   high     The same case as L1, from the specification  As L1.                                       as L1                         pass
              alone: 81.4 ns plus 4.07 ns is 85.45 ns.
U2   medium   A symbol followed by one 30 dB stronger      e_t clamped at +-1024, about four times the  model test of the clamp;      pass
              puts a strong product into the sum at offset noise at lock (4.6): one symbol moves mu by  bench run fractional (fails
              +1; with the clamp at 16,384 and KI_T = 5    0.06 sample at most.                         with the old clamp)
              one symbol moved mu by up to 1.0 sample
              (0.18 sample spread in a float model).
U3   low      With THRESHOLD at 0 a blanked input still    THRESHOLD must lie above the noise-only      bench run noise_gap           stated
              updates the words (the CORDIC of a zero sum  peak, stated with the reason (4.6). The
              gives 0.28 turn), and at 2 magnitudes of 1   rule of release 1.0 is kept.
              or 2 LSB give a full-scale e_t.
U4   low      The long-prefix zero lies up to 0.13 sample  The bias and its cause stated (4.6); two     model test of the long-prefix listed
              from lock in a band-limited float model,     symbols in 112 move a locked beam by well    response
              more than the 0.05 first stated.             under the loop's noise.
U5   low      The loop gain holds only near mu_0 = 0; the  The time constant's range and the            none yet: no model or bench   open
              slope falls to about -190 at mu_0 = 0.44,    acquisition time stated (4.6).               run starts at MU_INIT = -0.5
              and a start at mu = -0.5 took 97 symbols to
              reach 1/e.
U6   low      Three sentences disagreed: where the         Corrected in 4.5, 4.6 and 5.2.               reading of the specification  pass
              correlation peaks, the slope per sample of
              delay (506, not 630), and the update
              latency without the look-ahead.
V1   medium   A back-to-back burst leaves a sample in the  Stated: ready counts the port register as    ingress ready logic read;     stated
              port register with the FIFO full; the text   an entry (4.1), as the design already does.  bench runs
              counted the FIFO alone.
V2   medium   A marked sample taken from the port register The bypassed sample comes with the merged    bench runs swap (a transfer   pass
              had no stated source for a selection of the  selections its entry will receive (4.1).     on the edge of each mark)
              same edge.
V3   medium   A clock gate held by its functional enable   Stated: every gate's test enable is scan_en  make scan-shift on the final  stated
              would stop the chains in shift.              (2.3, 8.2), as the design already does.      netlist
V4   low      "9 clk_trk cycles from a clk_io edge" cannot 9 or 10 cycles, whichever ends on a clk_io   reading of 5.1                pass
              end on a clk_io edge.                        edge (5.1).
V5   low      The ingress rows missed the worst wait (17   One row of 3 to 17 cycles; the beam-slot     make latency-sweep            pass
              clk_dfe cycles) and claimed a compensation   argument removed; the bound rests on the
              that the fixed beam slot does not give.      ten-alignment measurement (5.1).
V6   low      "Before the symbol starts" and "leaves the   Cut-off at the edge of the marked sample;    reading of 4.1, 4.2 and the   pass
              FIFO" disagree with the cut-off and with the "taken at the head capture" (4.1, 4.2,       interface
              bypass.                                      interface 4).
V7   low      74.9 ns is not a whole number of clk_io      Figures given as the testbench measures      reading of 5.1                stated
              periods (23 periods are 74.87 ns).           them (5.1).
V8   low      After a load from a state other than (0,0)   The first rise and the short cycle inside    four-state alignment run      stated
              the first divided rise comes later, and      reset stated; div_phase from the first
              div_phase can miss it.                       clk_io rise on (2.2).
V9   low      A div_sync pulse just after rst_n rises is   Stated as undefined in the first 10 clk_dfe  none                          stated
              neither applied nor recorded, against the    cycles after rst_n rises (interface 4).
              interface's promise.
==== ======== ============================================ ============================================ ============================= ==========

T3 holds to about 0.05 sample: over 5,000 long-prefix symbols the response
crosses zero at mu = +0.045 (standard error 0.010). The magnitude's
max + 3/8 min approximation weights the quadrature part of the product
across the symbol end, which the halved product lacks; with an exact
magnitude on the same data the zero lies at about +0.01. In the closed loop the
effect is below the noise, because 2 of 112 symbols have the long prefix.

The swap runs send a section-control transfer on the edge of each marked
sample, a different beam at each mark, and fail if it goes out on another
edge. A fault that drops the transfer from a sample taken from the port
register passed the bench before and fails both swap runs now.
