..
   ============================================================================
   specification.rst : ULBF block specification
   ============================================================================

==========================================
ULBF uplink beam combiner: specification
==========================================

1. Design
=========

ULBF combines the eight antenna streams of one 100 MHz FR2 carrier (120 kHz
subcarrier spacing, 122.88 Msps, 1,024-sample symbols) into four beams, and
corrects the timing and frequency of each beam from its own cyclic-prefix
correlation. It is one flat level, ``ulbf``, in ASAP7, with 20 SRAM macros and
about 107,000 placed instances (section 7.1).

One sample period is 8.138 ns: 10 clk_dfe, 5 clk_trk or 2.5 clk_io cycles. The
number of beams is the package parameter ``ULBF_BEAMS`` (3 or 4). The ports
keep the 4-beam width in either case.

The data flow is as follows.

1. The ingress accepts one 160-bit antenna sample per transfer on clk_io,
   queues it in a 4-entry FIFO and frames it into symbols on clk_dfe.
2. Each beam's multiply-accumulate unit (MAC) sums eight complex products of
   antenna value and weight in 8 of the sample's 10 clk_dfe cycles.
3. The tracker on clk_trk serves the beams in turn. It resamples each beam by a
   fractional delay (Farrow), derotates it by a numerically controlled
   oscillator (NCO) and correlates it with itself 1,024 samples earlier.
4. Loop control on clk_io finds the correlation peak at each symbol end and
   updates the fractional delay and the phase increment of the beam once per
   symbol.
5. The egress pairs two samples of a beam into one 64-bit beat and sends the
   beams round-robin on one AXI4-Stream port on clk_io.

2. Clocks and modes
===================

2.1 Clocks
----------

The clocks are listed in the following table. Uncertainty is 3% of the period
for setup and 8 ps for hold.

============ ============================================ ========= =================
clock        source                                       period    setup / hold
============ ============================================ ========= =================
clk_dfe      pin                                          813.8 ps  24.4 / 8 ps
clk_trk      clk_dfe divided by 2, on its clock mux       1627.6 ps 48.8 / 8 ps
clk_io       clk_dfe divided by 4, on its clock mux       3255.2 ps 97.7 / 8 ps
pclk         pin, asynchronous to the others              10 ns     300 / 8 ps
scan_clk     pin, shift mode only                         10 ns     300 / 8 ps
============ ============================================ ========= =================

2.2 Divider
-----------

The divider is two flip-flops, ``trk`` and ``io``, clocked from an early
branch of the clk_dfe tree. They have no reset. At each clk_dfe rising edge
``trk`` takes ``~trk`` and ``io`` takes ``io ^ ~trk``, so the state (trk, io)
runs (1,1), (0,1), (1,0), (0,0). Every clk_io rising edge therefore coincides
with a clk_trk and a clk_dfe rising edge, and both flip-flops have the same
clock-to-output delay. The generated clocks in the constraints have their
rising edges on clk_dfe edges 1, 3, 5 (clk_trk) and 1, 5, 9 (clk_io), which is
this phase.

``div_sync`` is registered once on the same early branch. While the reset of
section 3 is asserted, a 1 in that register loads the state (1,1) at the next
clk_dfe edge. clk_trk and clk_io therefore rise on the clk_dfe edge that
follows the edge which samples ``div_sync`` high, when the divider was in
state (0,0) before the load. From another state the first divided rise can
come up to 2 (clk_trk) or 4 (clk_io) clk_dfe cycles later, and the divided
cycle around the load can be as short as 3 clk_dfe cycles; both happen only
inside reset, and from the load on the edges keep the phase above. Outside reset the register
never loads the divider, because a realignment there would shorten a divided
cycle in traffic. A pulse that disagrees with the running phase (the divider
is not in state (0,0) when the register holds 1) sets the sticky status bit
DIV_MISMATCH instead.

``div_phase`` is 1 during exactly the clk_dfe cycle that ends with a clk_io
rising edge, from the first clk_io rise after a load on. It is registered on an ordinary clk_dfe leaf and gives the
neighbours the phase of clk_io at the boundary.

2.3 Modes
---------

Each of clk_dfe, clk_trk, clk_io and pclk passes through one clock mux that
selects scan_clk when ``test_mode`` is 1.

======= =========== ========= ====================================
mode    test_mode   scan_en   clocks
======= =========== ========= ====================================
func    0           0         clk_dfe, clk_trk, clk_io, pclk
shift   1           1         scan_clk on every register
======= =========== ========= ====================================

In shift mode every clock gate is held open by its test enable, which is
``scan_en``, so the gated registers shift whatever their functional enable
holds. In shift mode the divided trees lose the divider's delay. The test input of
each divided clock mux has a delay matched to the divider path, so hold
between the trees can be repaired.

2.4 Insertion delay and skew
----------------------------

Insertion delay is measured from the clk_dfe pin to the register clock pins at
the slow corner. The targets are 350 ps mean on clk_dfe and 420 ps mean on
clk_trk and clk_io, each within 5%, to match the neighbours on the same root.
The divided budget is about 100 ps to the divider, 70 ps of clock-to-output,
25 ps through the mux and 225 ps of divided tree. Skew within a domain is at
most 80 ps over its data registers and macro clock pins together, and at most
80 ps between the launch and capture registers of every crossing between the
synchronous clocks. Because the divided clocks' mean lies about 50 ps after
clk_dfe's, the clk_dfe registers of every crossing with clk_trk or clk_io take
leaves about 25 ps after clk_dfe's mean. The divider and the ``div_sync``
register are clock-generation registers on the early branch. They are
excluded from the domain figure and listed.

3. Resets
=========

3.1 Datapath reset
------------------

``rst_n`` is active low. It passes one reset synchronizer on clk_dfe
(asynchronous assertion, synchronous release, two stages) and then two plain
clk_dfe flip-flops, which give the early clk_dfe copy of the reset. That copy
enables the divider load. A clk_io flip-flop retimes it into the clk_io reset,
and that in turn is retimed by one clk_dfe and one clk_trk flip-flop into the
clk_dfe and clk_trk resets. Every register outside the synchronizers sees a
synchronous signal, and uses it as a synchronous reset.

Release order: the clk_io domain leaves reset on a clk_io edge E, clk_dfe on
the next clk_dfe edge and clk_trk on the next clk_trk edge, both before the
next clk_io edge. No domain can therefore receive a transfer from a domain that
left reset earlier.

``ant_tready`` and ``sc_ready`` are the clk_io reset gated into their logic
without a register, so they are 0 in the cycle before the first edge at which
the clk_io logic is in reset. No transfer is accepted on an edge at which the
logic behind the port is in reset. After ``rst_n`` rises, both are 1 from the
clk_io edge that releases the clk_io reset, more than 4 and at most 8 clk_dfe
cycles after the rise.

A reset by ``rst_n`` alone clears:

* the FIFO, the symbol framing (samples are discarded until the next symbol
  mark) and the pending section-control selections;
* every MAC, tracker and loop-control state, and the egress FIFOs (beats not
  yet sent are lost);
* the configuration and status registers, which live in clk_dfe.

The weight macros keep their contents. The pclk side keeps running, and the
APB bridge sees the datapath reset through its own two-stage synchronizer. An
access that needs the datapath (every register but ID) and that is in flight
when the bridge sees the reset, or starts while it does, ends with PREADY and
PSLVERR. An interrupted write may or may not have reached its word.

Because the clk_dfe reset reaches the bridge late, the outcome is free in two
windows, which are given in the following table. An access that ends before
the first window is not affected by the reset, and one that ends after it,
until ``rst_n`` rises, ends with PSLVERR. An access whose setup phase is
sampled before the second window ends with PSLVERR, and one sampled after it
is served.

================================  ===================================================
event                             window in which the outcome is free
================================  ===================================================
``rst_n`` falls                   the access ends more than 3 clk_dfe plus 3 pclk
                                  cycles and at most 7 clk_dfe plus 3 pclk cycles
                                  after the fall (32.4 to 35.7 ns)
``rst_n`` rises                   the setup phase is sampled more than 5 clk_dfe plus
                                  1 pclk cycles and at most 9 clk_dfe plus 1 pclk
                                  cycles after the rise (14.1 to 17.3 ns)
================================  ===================================================

The counts of this section and of section 3.2 take each synchronizer to see
a change on the first edge of its clock after the change. A change that meets
that edge can be seen one cycle later, which moves the end of a window out by
one cycle of that clock.

3.2 APB reset
-------------

``presetn`` is active low. It passes one reset synchronizer on pclk and one
plain flip-flop, so the bridge enters reset on the first pclk edge after
``presetn`` falls and leaves it on the third pclk edge after ``presetn``
rises. PREADY is 0 from the second pclk edge after the fall, so an access can
still complete on the first two edges and on no later one until the bridge
leaves reset. An access begun before then waits with PREADY low and is
served from then on, and the datapath state at that point decides whether it
ends with PSLVERR. A reset by ``presetn`` alone returns the APB bridge to idle.
The datapath and its registers keep their state. A request that the datapath
side had already received is completed there and its response is discarded.

3.3 Minimum lengths
-------------------

``rst_n`` must stay low for at least 64 clk_dfe cycles (52.1 ns). The reset
reaches every datapath register within 10 clk_dfe cycles (two synchronizer
stages, two plain stages, up to four cycles to the clk_io edge and two more to
the clk_dfe and clk_trk copies), and every register clears on its next edge.
The APB bridge must then see the datapath reset through its two-stage pclk
synchronizer, which takes up to three pclk cycles (37 clk_dfe cycles), before
it abandons a request. 10 + 37 cycles, with margin, gives 64.

``div_sync`` must pulse for one clk_dfe cycle during every reset, at power-up
and after shift mode, no earlier than 8 clk_dfe cycles after ``rst_n`` falls
and no later than 8 clk_dfe cycles before it rises. Before the first such
pulse the divided clocks are unknown.

``presetn`` must stay low for at least 4 pclk cycles (two synchronizer stages,
one plain stage and one edge to clear). The datapath side of a handshake
returns to idle within 4 clk_dfe cycles after the request drops.

Both resets may be asserted together, in any order and overlap, each for at
least its own minimum length.

4. Data path
============

4.1 Ingress and symbol framing
------------------------------

A transfer happens on a clk_io edge with ``ant_tvalid`` and ``ant_tready``
both 1. The source sends at most 2 transfers in any 5 consecutive clk_io
cycles, and transfers may be adjacent. ``ant_tready`` is 0 in reset and
while the FIFO entries and a sample in the port register number 4, so the
port register always finds an entry free on the next edge. Each transfer is registered at the port and written into the 4-entry
FIFO on the next clk_io edge. With each sample the FIFO entry keeps
``ant_tuser`` and the pending set selection of every beam, including a
section-control transfer accepted on the same edge as the sample (section
4.2).

The clk_dfe side runs a free-running frame counter (phase 0 to 9). At each
frame start it takes one sample if there is one, captured at the end of
phase 8: the oldest FIFO entry, or, while the FIFO is empty, the sample still
in the port register, whose entry is then stepped over when it is written. The
sample taken from the port register comes with the selections that its
entry will receive, the pending selections merged with a section-control
transfer in its port register, all held in clk_io registers that no clk_io
edge changes before the capture. The source is chosen one edge earlier, at
the end of phase 7, on which no clk_io
edge falls once the datapath has left reset (section 3.1), so the choice
cannot change between the two edges. A frame without a sample is idle.

Symbols are framed on clk_dfe as each sample is taken at the head capture. The symbol length
L is 1,096 samples (72-sample prefix) or 1,160 samples (136-sample prefix,
``ant_tuser[1]`` = 1 with the mark). The count below is the number of samples
of the open symbol so far.

============================== =============================================
sample                         outcome
============================== =============================================
no symbol open, no mark        discarded
``ant_tuser[0]`` = 1           starts a symbol (long if ``ant_tuser[1]``);
                               if the open symbol has fewer than L samples it
                               ends early and MARK_EARLY is set
no mark, count = L             starts a short symbol, MARK_MISSING is set
no mark, count < L             continues the open symbol
============================== =============================================

``ant_tuser[1]`` without ``ant_tuser[0]`` is ignored. A late mark is a missing
one followed by an early one.

4.2 Section control and beam enable
-----------------------------------

A transfer on the section-control port (``sc_valid`` and ``sc_ready`` on a
clk_io edge) sets the pending selection of beam ``sc_beam`` to ``sc_set``.
``sc_set[3]`` picks the weight macro (bank) and ``sc_set[2:0]`` the set in it.
A later transfer for the same beam, on or before the clk_io edge that
accepts the symbol's marked first sample, replaces the
earlier one. ``sc_ready`` is 1 whenever the clk_io logic is out of reset.

A selection applies to a symbol if its transfer is accepted on or before the
clk_io edge that accepts the symbol's marked first sample, because the FIFO
entry of that sample keeps the pending selections of that edge. A symbol that
starts without a mark (MARK_MISSING) keeps the previous symbol's selections.

Each beam is enabled by its bit in CTRL. The bit is sampled when a symbol's
first sample is taken at the head capture, so an enable change takes effect at a symbol
start. At that sample a beam is in one of four states.

=========== ========================================= ==========================
state       condition at the first sample              what the beam does
=========== ========================================= ==========================
start       enabled now, not running before            clears its state and runs
run         enabled now and before                     runs
flush       not enabled now, running before            computes this one sample
                                                       only as the look-ahead of
                                                       the previous symbol's last
                                                       output, then stops
off         not enabled now or before                  nothing
=========== ========================================= ==========================

A flushed beam therefore sends every beat of its last symbol, including the
one with ``beam_tlast``. Its clock gates close once that symbol has left each
domain. Each gate's enable also includes its domain's reset, so a disabled
beam is still reset.

4.3 Weights
-----------

Each beam has two weight macros (64 x 21), bank 0 and bank 1. Each holds 8
sets of 8 antenna weights, at word ``set * 8 + k`` for antenna k. A word holds
I in bits [9:0], Q in bits [19:10] (both two's complement) and a parity bit
in bit 20. A word has correct parity when the exclusive OR of its 21 bits is
zero. A parity error sets the beam's sticky PARITY bit, and the word is still
used.

While a beam runs, the bank that its current symbol selects is active from
the symbol's first sample until the next symbol's first sample or the flush,
frames without a sample included. APB accesses reach a weight macro only when
it is not the active bank (interface specification, section 4, gives the
outcomes).

4.4 Multiply-accumulate
-----------------------

Antenna k of a sample has I in ``ant_tdata[20k+9:20k]`` and Q in
``ant_tdata[20k+19:20k+10]``, both 10-bit two's complement. In frame phase k
(k = 0 to 7) the MAC of each running beam reads weight word ``set * 8 + k`` of
its active bank. The sum is exact:

.. code-block:: text

   acc_re = sum over k of ( a_i[k] * w_i[k] - a_q[k] * w_q[k] )
   acc_im = sum over k of ( a_i[k] * w_q[k] + a_q[k] * w_i[k] )

The beam sample is rounded and saturated to 16 bits:

.. code-block:: text

   x_i = sat16( (acc_re + 64) >>> 7 )
   x_q = sat16( (acc_im + 64) >>> 7 )

``>>>`` is an arithmetic shift (floor) and sat16 clamps to [-32768, 32767].
A sample word is {Q[15:0], I[15:0]}.

The pipeline is the weight address (phase k), the macro read, the weight-read
register, two multiply stages (partial products, then the final add and the
real/imaginary combine), the 26-bit accumulator with clear, and rounding with
saturation. The MAC's output register loads at the end of phase 3 of the next
frame (MAC_DONE_PHASE in the package) and holds for one frame.

4.5 Tracker
-----------

The tracker works on clk_trk. Each frame, it captures the four MAC outputs, and
beam b uses slot b of the frame's five clk_trk cycles. The arithmetic below is
per beam, on the sequence x[n] of its samples from its start. The per-beam
state (sample history, words in use, NCO phase, fill counters, symbol count,
correlation sum) is in registers behind the beam's clk_trk clock gate. The
delay line and the products are in macros.

At a beam's start sample the history is zero, the NCO phase is 0, the words
in use are MU_INIT and INC_INIT, the fill counters and the correlation sum are
0, and no output is produced.

**Farrow resampler.** The output y[n] = x(n - 0.5 + mu), with mu in
[-0.5, 0.5) samples and nominal timing at mu = 0, half way between x[n-1]
and x[n]. The interpolation point therefore always lies in the central
interval of the cubic Lagrange interpolant on x[n-2], x[n-1], x[n] and
x[n+1], which is computed once x[n+1] has arrived, so the resampler looks
ahead by one sample. mu is the 16-bit two's-complement word m, with
mu = m / 65536, and the Horner variable is s = 2 mu = m / 32768. Per
component (I and Q separately), with xm2 = x[n-2], xm1 = x[n-1], x0 = x[n]
and x1 = x[n+1]:

.. code-block:: text

   a  = (x1 - xm2) + 3 * (xm1 - x0)
   e  = (xm2 + x1) - (xm1 + x0)
   d  = x0 - xm1
   h1 = 3 * e + ((m * a) >>> 15)
   h2 = 24 * d - a + ((m * h1) >>> 15)
   h3 = -3 * e + ((m * h2) >>> 15)
   y  = sat16( ((24 * (xm1 + x0) + h3) * 43691 + 2^20) >>> 21 )

24 (xm1 + x0) + h3 is 48 times the interpolant about n - 0.5, and
43691 / 2^21 approximates 1/48. Against the exact interpolant the output is
within 0.8 LSB. For m = -32768 the output is xm1 exactly, and a constant
input is reproduced exactly for every m. In release 1.0 the interpolant was
evaluated at x(n + mu), so a positive mu fell in the outer interval between
x[n] and x[n+1], where the occupied band saw only about 0.28 of the delay
asked for.

The fractional delay that the occupied band sees is not linear in mu. The
table below gives it for the band of the testbench's symbols.

======= ======= ======= ======= ======= ======= ======= ======= =======
mu      -0.5    -0.375  -0.25   -0.125  0       0.125   0.25    0.375   0.49
delay   -0.5000 -0.4040 -0.2891 -0.1525 0.0000  0.1525  0.2891  0.4040  0.4929
======= ======= ======= ======= ======= ======= ======= ======= =======

Near the centre the delay is about 1.245 times mu, and near the ends it
approaches mu. At mu = 0 the interpolant attenuates the band edges, so the
beam's power, and PEAK with it, reads about 20% lower there than near the
ends of the range.

**NCO derotator.** The phase phi is a 32-bit word in turns times 2^32. Output
sample n is z[n] = y[n] * exp(-j * 2 * pi * phi[n] / 2^32), and then
phi[n+1] = phi[n] + inc (modulo 2^32), with inc the increment in use for
y[n]. The rotation is a CORDIC in rotation mode:

.. code-block:: text

   r = (-phi[31:16]) as signed 16-bit              angle left to rotate
   X = y_i * 4 ; Y = y_q * 4                      20-bit signed
   if r >= 16384:  (X, Y) = (-Y, X) ; r = r - 16384
   if r < -16384:  (X, Y) = (Y, -X) ; r = r + 16384
   for i = 0 to 14:
       if r >= 0:  (X, Y) = (X - (Y >>> i), Y + (X >>> i)) ; r = r - atan[i]
       else:       (X, Y) = (X + (Y >>> i), Y - (X >>> i)) ; r = r + atan[i]
   z_i = sat16( (X * 19898 + 65536) >>> 17 )
   z_q = sat16( (Y * 19898 + 65536) >>> 17 )

atan[i] = round(65536 * atan(2^-i) / (2 * pi)), that is 8192, 4836, 2555,
1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1. The factor 19898 / 2^15
removes the CORDIC gain of 1.64676, and the shift of 17 removes it and the two
guard bits. Against an exact rotation by the 16-bit angle the error is within
2 LSB up to an amplitude of 4,096 and grows to about 7 LSB at 23,000, from the
truncating shifts.

**Word updates.** The words mu and inc in use are replaced by the loop
control's words (section 4.6) for the output sample whose index within its
symbol is 48 (APPLY_INDEX), and for every later sample until the next such
point. The index counts from 0 at the symbol's first sample.

**Correlator.** Each z[n] is written into the beam's delay line (two
256 x 64 macros, two samples per word, 1,024 samples). The correlator reads
d[n] = z[n-1024] and forms the product with its conjugate:

.. code-block:: text

   pr = z_i * d_i + z_q * d_q
   pi = z_q * d_i - z_i * d_q
   p  = ( (pr + 1) >>> 1 , (pi + 1) >>> 1 )       32-bit each

p is forced to 0 while fewer than 1,024 samples of the beam have been written
since its start, and for the samples with symbol index 1,024 to 1,087 of a
long-prefix symbol. The latter leaves out the products of the first 64 prefix
samples, so for both prefix lengths the correlation of the input peaks at the
symbol's last sample (mark + prefix + 1,023), and that of the interpolated
output half a sample later at mu = 0 (section 4.6). At symbol index 1,088 of a long-prefix symbol
the product is formed with each component of d halved (d >>> 1). With the
interpolation point half way between samples, the first and the last
product of a short-prefix window are each only half correlated, and the
halved product gives a long-prefix window the same weighting, so that the
timing discriminator at offsets 0 and +1 is not biased on long-prefix
symbols. p is written into the beam's products macro
(128 x 64, one product a word), and the running sum over 72 products is

.. code-block:: text

   S[n] = S[n-1] + p[n] - p[n-72]                 38-bit exact, per component

with p[n-72] forced to 0 while fewer than 72 products have been written since
the start. The sum therefore adds exactly the words that it writes, and the
macros' old contents never enter it.

**Correlation window.** For loop control each S[n] is tagged with its window
offset w relative to E, the last sample of its symbol. The last 17 samples of
a symbol (index L-17 to L-1) have w = -16 to 0. The first 16 samples of the
next symbol (index 0 to 15) have w = 1 to 16, but only if the previous symbol
reached its full length L. Other samples are outside the window.

4.6 Loop control
----------------

Loop control works on clk_io on the tagged sums. For each beam it collects one
window: the sums at w = -16 to 16 in order. A window that misses an offset (a
symbol ended early, the beam started inside it) is discarded. The magnitude of
a sum is computed on Sr = S >>> 6 (32-bit):

.. code-block:: text

   a   = |Sr_i| ; b = |Sr_q|
   mag = max(a, b) + (min(a, b) >> 2) + (min(a, b) >> 3)

The peak magnitude Mp is the largest magnitude over offsets -15 to 15. PEAK
receives min(Mp, 2^32 - 1) at every complete window. M0 and M1 are the
magnitudes at offsets 0 and +1, and S0 is the sum at offset 0.

The words are updated only if the beam's loop is enabled (LOOP.ENABLE) and Mp
is at least THRESHOLD. Otherwise they keep their values, so with THRESHOLD
above the noise-only peak a symbol without signal, or with the input blanked
to zero, leaves both loops where they were. THRESHOLD must be set so: at 0 a
blanked input still updates the words (the vectoring CORDIC of a zero sum
returns 18,182, about 0.28 turn), and at a few LSB magnitudes of 1 or 2
give a full-scale timing error.

**Timing error.** An early-late difference of the magnitudes at offsets 0
and +1, normalised by their mean. With the interpolation point at n - 0.5 for
mu = 0, the correlation of a beam whose timing is right peaks half a sample
after the expected end E, so the two magnitudes are equal at lock:

.. code-block:: text

   Mm  = (M0 + M1) >> 1                            33-bit sum
   s   = max(0, bitlength(Mm) - 16)
   e_t = trunc( ((M1 >> s) - (M0 >> s)) * 16384 / (Mm >> s) )
   e_t = clamp(e_t, -1024, 1024)                   e_t = 0 if Mm = 0

trunc rounds toward zero. The clamp is about four times the discriminator's
noise at lock, and well above any response to a real timing error (about
220 at the ends of the range). It keeps one symbol followed by a much
stronger one, whose first sample enters the sum at offset +1, from moving mu
by more than about 0.06 sample at KI_T = 5. The discriminator is taken about the expected end
and not about the largest magnitude, because with random data the largest
magnitude falls away from the expected end in about half the symbols, and
an early-late difference about it averages to nothing. The whole-sample part
of the timing belongs to the DDC, which keeps the expected end in place.

**Frequency error.** The angle of S0, in turns times 2^16, from a CORDIC in
vectoring mode:

.. code-block:: text

   t = max(0, bitlength(max(|S0_i|, |S0_q|)) - 15)
   X = S0_i >>> t ; Y = S0_q >>> t ; A = 0        18-bit signed, A 16-bit
   if X < 0:  (X, Y) = (-X, -Y) ; A = 32768
   for i = 0 to 14:
       if Y >= 0:  (X, Y) = (X + (Y >>> i), Y - (X >>> i)) ; A = A + atan[i]
       else:       (X, Y) = (X - (Y >>> i), Y + (X >>> i)) ; A = A - atan[i]
   e_f = A as signed 16-bit (A modulo 2^16)

**PI filters.** kp_t, ki_t, kp_f and ki_f are right shifts from 0 to 15 (LOOP
register). Timing, on 16-bit words with saturation:

.. code-block:: text

   u       = e_t * 128
   int_t   = sat16(int_t + (u >>> ki_t))
   mu      = sat16(int_t + (u >>> kp_t))

Frequency, on 32-bit words modulo 2^32:

.. code-block:: text

   v       = e_f * 64
   int_f   = int_f + (v >>> ki_f)
   inc     = int_f + (v >>> kp_f)

A saturation in either timing step sets the beam's sticky MU_SAT bit. At the
beam's start, int_t and mu take MU_INIT, and int_f and inc take INC_INIT. v is
the residual frequency in increment units, because the prefix correlation
turns by 1,024 times the residual per sample.

Near lock, e_t is about -630 times (mu - mu_0) on short-prefix symbols, where
mu_0 is the mu at which the beam's timing is right. With the delay curve of
section 4.5 that is about 506 times the timing error in samples of delay
near the centre, and u moves mu by about 1.23 times (mu_0 - mu). With random
data the timing discriminator's own noise is about 0.4 sample a symbol, so
the timing loop is run on its integral path alone, with KP_T = 15 and
KI_T = 5. The loop gain is then about 0.039 per symbol (a time constant of
about 26 symbols) and the residual timing error spreads by about 0.06 sample,
for mu_0 near 0. The slope falls toward the ends of the range (to about -190
at mu_0 = 0.44 in a band-limited float model), so the time constant grows to
about 90 symbols there, and a beam started from MU_INIT at one end of the
range takes about 70 to 100 symbols to settle.
The integral path alone makes a first-order loop, because mu acts on the
timing directly, and a proportional term would only pass the noise through.
On long-prefix symbols the slope is about -270, and the zero lies about 0.05
sample of mu from lock in the reference model's runs (up to about 0.1 in a
float model of a band-limited signal), because the magnitude's 3/8
approximation weights the quadrature part of the half-correlated product at
offset +1, which the halved product at offset 0 lacks. Two symbols in 112
have the long prefix, so the bias moves a locked beam by well under the
loop's noise. The reset values of LOOP keep
release 1.0's gains.

The new words cross to clk_trk and are applied at symbol index 48 of the next
symbol (section 4.5). A symbol that ends before index 48 applies nothing.
PEAK is cleared only by reset. The window closes 16 samples after the symbol end, and
the words are ready well before index 48.

4.7 Egress
----------

The egress pairs consecutive output samples z of a beam within a symbol. A
symbol's first sample starts a beat.

.. code-block:: text

   beam_tdata = { z[n+1]_q, z[n+1]_i, z[n]_q, z[n]_i }

``beam_tuser[1:0]`` is the beam, and ``beam_tlast`` marks the beat that holds
the symbol's last sample (beat 548 of a short symbol, 580 of a long one). If a
symbol has an odd number of samples (it ended early), its last beat carries 0
in the upper sample. A two-beat output register follows the arbiter, which
chooses round-robin as a beat enters it. A beat is dropped when its beam's
4-beat FIFO is full. It is dropped whole, and the beam's sticky OVERFLOW bit
is set.

5. Latency
==========

5.1 Antenna sample to beam sample
---------------------------------

The limit is 81.4 ns (10 samples), from the fronthaul delay budget. The
figure is referred to frame timing. It runs from the antenna transfer of
sample n to the transfer of the beat that carries the beam sample whose
nominal time is n at lock. Since y[n] = x(n - 0.5 + mu), that beam sample
lies half a sample after the one carried with x[n], so the figure is the
transfer-to-transfer time plus a fixed half sample (4.07 ns), whatever mu
is. Both transfers are on clk_io edges, so the transfer-to-transfer time
moves in whole clk_io periods (3.26 ns). The budget is given in the
following table.

================================================== ======
stage                                              ns
================================================== ======
transfer to frame start (3 to 17 clk_dfe cycles)   13.8
MAC, 8 products and pipeline (14 clk_dfe cycles)   11.4
crossing to clk_trk and beam slot                  8.1
Farrow look-ahead (1 sample)                       8.1
Farrow, NCO and output (11 clk_trk cycles)         17.9
pairing (1 sample)                                 8.1
pairing to transfer, 10 clk_trk cycles             16.3
half-sample reference                              4.1
sum of the worst cases                             87.8
================================================== ======

The rows are the worst case of each stage, and their sum is above the limit.
They do not all occur for one sample, and the bound rests on the
measurement below. From the transfer to its frame start a sample waits 3 to
17 clk_dfe cycles, depending on where the transfer falls against the frame
and whether it is the second of an adjacent pair, and the rest of the path
is fixed for each parity of the frame against clk_io. A completed beat whose
beam buffer is empty is offered to the port on the clk_io edge on which it
completes, so pairing to transfer takes 9 or 10 clk_trk cycles, whichever
ends on a clk_io edge (11 in release 1.0). While the FIFO is empty the head
capture takes a sample from the port register, so a sample that finds the
FIFO empty waits at most for the next phase-8 edge.

The testbench measures the figure on the workload and on each of the ten
alignments of the sustained pattern against the frame (the pattern repeats
every 5 clk_io cycles, two frames, and a beat's first sample can take either
slot of an adjacent pair). The results, as the testbench measures them, are
given in the following table.

===================================== ================== ================
run                                   transfer to        referred (ns)
                                      transfer (ns)
===================================== ================== ================
workload (alignment 1)                68.4               72.4
ten alignments, best                  65.1               69.2
ten alignments, worst                 74.9               78.96
===================================== ================== ================

The worst alignment leaves a margin of 2.4 ns. In release 1.0, whose FIFO
took a sample only a clk_io cycle after it was written, the same alignments
spread from 71.6 to 84.7 ns transfer to transfer. A deeper pipeline anywhere
on this path must be checked against these figures.

5.2 Symbol end to new words
---------------------------

The limit is 64 samples, so that the update lands inside the next prefix. The
window closes at w = 16, the peak search, the two CORDIC and divider passes
and the PI updates take about 10 samples for four beams, and the words apply
at symbol index 48, which is 49 samples after the symbol end. With about 3
samples of pipeline from the antenna port to the tracker and the resampler's
one sample of look-ahead, the total is about 53 to 55 samples. The
testbench measures 58.0 samples on the workload, from the antenna transfer
of a symbol's last sample to the transfer of the beat that carries sample 48
of the next, which bounds the figure from above.

6. Memories
===========

There are 20 macros at 4 beams and 15 at 3.

=============================== ================= ========= ========= ==========
use                             macro             per beam  clock     per sample
=============================== ================= ========= ========= ==========
weights, 8 sets x 8 antennas    fakeram7_64x21    2         clk_dfe   8 reads
delay line, 1,024 samples       fakeram_256x64    2         clk_trk   1/2 write,
                                                                      1/2 read
correlator products, 128        fakeram7_128x64   1         clk_trk   1 write,
                                                                      1 read
=============================== ================= ========= ========= ==========

The macros have single-port synchronous access: the read word appears after
the clock edge that samples the address, and is valid for one cycle. Their
Liberty is typical only, so they take a 10% derate, and every figure that
rests on them is an estimate. fakeram7_128x64 ships no simulation model, and
the project has its own.

7. Size and floorplan
=====================

7.1 Size
--------

The planned size is about 105,000 synthesized cells and 107,000 placed
instances at four beams (``ULBF_BEAMS`` = 4). The first estimate of 50,000
instances was about two times low, as the first synthesis showed. The full
RTL at four beams synthesizes to 102,959 cells (12,397 um2), of which 9,430
are flip-flops. The tracker holds 49,275 cells (Farrow 18,904, correlator
15,235, derotator 9,721) and loop control 24,108. Four beams match the 20
macros. Three beams would save only about 7% of the instances, because the
excess lies in datapaths that the beams share, so the number of beams stays
at four.

7.2 Outline
-----------

The die is the bounding box of an L: the north-east 40% of the width by 45%
of the height is kept free of cells and wires. The core is sized for 54%
utilization of the L-shaped core, counting cells, taps and macros, from the
placed scan-swapped netlist plus the growth expected up to routing (five
hold buffers per macro input, 0.28 per flip-flop, one tree buffer per 20
flip-flops). With 21,470 um2 to hold, the L core is 39,760 um2 and the box
225.5 um on a side. At RTL freeze the outline became a limit: a die of
49,700 to 50,600 um2, from 54% of the L with the frozen netlist's tree and
hold buffers. The die is 224.532 by 224.64 um (50,439 um2), whose L core
holds 39,449 um2. The routed utilization must lie between 53% and 55%.

The regions follow the data. The antenna pins and the ingress are on the
west edge below the west macro group. The four MAC stripes and their eight
weight macros are in the west-centre, in beam order from north to south,
each pair of macros facing its MAC. The twelve tracking macros form two
groups of two beams each, one along the north edge west of the notch and
one along the north part of the west edge, under different bump sites. The
tracker lies between its macros and the MACs, loop control and egress lie
under the notch, and the APB registers and the clock unit near the south
pins. Macros are placed only in R0, MY, MX or R180, with their west-edge
pins facing a channel of at least 5 um. Each macro's lower edge lies on a
row that puts its signal pins on the M4 tracks, which the router needs for
planar access, and macros stacked one above the other are at least 1 um
apart.

The grid has M1 and M2 rails, M5, M6 and M7 straps, and M8 and M9 straps,
which are the block's supply pins. Extra M5 straps cross every macro's M4 supply
pins. The early drop run with the macro powers alone (1.5 mW per 64 x 21
and 2.5 mW per larger macro), fed at points across 16 um pads on a 50 um
pitch per rail, with M8 and M9 at the resistance of the kit's extraction
rules, gives 1.40% on VDD and 1.62% on VSS against the limit of 3% (placed
database of run 19).

8. Unit interfaces
==================

The units of ``ulbf`` and their connections are in the top level. This section
gives the cycle timing at the boundaries between units. Names are the top
level's signals.

8.1 Sequencer (ingress to weight banks, MACs and tracker)
---------------------------------------------------------

``seq_phase`` counts 0 to 9 on clk_dfe from reset, and one frame is the ten
cycles from phase 0 to phase 9. ``seq_valid``, ``seq_first``, ``seq_long``,
``seq_run``, ``seq_start``, ``seq_flush`` and ``seq_set`` change only on the
edge into phase 0 and hold for the frame. ``seq_valid`` is 1 if the frame has
a sample. ``seq_antenna`` holds antenna k of the frame's sample ({Q, I}, 20
bits) in the cycle with phase k, for k = 0 to 7.

The ``out_*`` flags repeat the frame's flags one frame later: for the sample of
frame F they change on the edge at the end of phase 3 (MAC_DONE_PHASE) of
frame F+1, the edge on which the MACs load ``mac_sample``. ``out_toggle``
inverts on that edge if frame F had a sample, and the flags hold until it
inverts again. ``mark_early`` and ``mark_missing`` are one-cycle pulses.

8.2 Weight bank and MAC
-----------------------

In a frame with a sample that the beam computes (run or flush), the weight bank
reads word ``{seq_set[2:0], k}`` of bank ``seq_set[3]`` in the cycle with phase
k, and ``weight_word`` carries the macro's output in the cycle with phase k+1.
``parity_error`` pulses for a word with a parity error.

An APB access to a weight macro is a one-cycle ``wb_request`` pulse for the
beam, with ``wb_write``, ``wb_bank``, ``wb_word`` and ``wb_wdata`` held until
``wb_done`` pulses once for it, with ``wb_error`` and ``wb_rdata``. The bank
decides in one cycle whether the addressed bank is active (interface
specification, section 4).

Each MAC loads ``mac_sample`` at the end of phase 3 of frame F+1 for the
sample of frame F and holds it for one frame. Its registers are behind a clock
gate whose enable is ``dfe_reset`` or a sample of the beam in the current or
the previous frame, and whose test enable is ``scan_en``.

8.3 Tracker, loop control and egress
------------------------------------

The tracker captures ``mac_sample`` and the ``out_*`` flags on the first
clk_trk edge after ``out_toggle`` inverts, and serves beam b in slot b. Its
output ``trk_out_*`` is one sample a clk_trk cycle at most, each beam's
samples in order, with ``trk_out_last`` on a symbol's last sample.

Once a frame, after every beam's slot, the tracker loads a holding bank of the
correlation sums with ``corr_valid`` (the beam's sum is new), ``corr_start``
(the beam started in this frame and has no sum), ``corr_window`` and
``corr_offset`` (w as a 6-bit signed number), and inverts ``corr_toggle``.
The bank holds for one frame, so clk_io captures it on the first clk_io edge
after the toggle.

Loop control holds ``loop_mu``, ``loop_inc`` and ``loop_peak`` in clk_io
registers that change only at an update. The tracker reads ``loop_mu`` and
``loop_inc`` at symbol index 48, and the configuration in clk_dfe, as
single-cycle synchronous paths. ``mu_saturated`` and ``beam_overflow`` are
pulses of at least one clk_io cycle, which the status register in clk_dfe
catches.

The egress pairs samples on clk_trk and hands beats to clk_io through each
beam's FIFO. A beam's first sample after its start, or after a sample with
``trk_out_last``, begins a beat.
