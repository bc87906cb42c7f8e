..
   ============================================================================
   interface.rst : ULBF ports, registers and ordering rules
   ============================================================================

====================================
ULBF interface specification
====================================

1. Ports
========

All ports are listed in the following table. Inputs are registered at the
port, and outputs are driven from registers, except the ready outputs, which
also carry the reset gating of section 3.1 of the block specification. Timing
budgets count from the mean clock arrival at the registers.

================ ===== ======= ========== ==============================================
port             dir   width   clock      function
================ ===== ======= ========== ==============================================
clk_dfe          in    1       .          1228.8 MHz clock
div_sync         in    1       clk_dfe    divider alignment pulse, 330 ps input budget
div_phase        out   1       clk_dfe    1 in the cycle that ends with a clk_io rise
rst_n            in    1       async      datapath reset, active low
pclk             in    1       .          100 MHz APB clock
presetn          in    1       async      APB reset, active low
scan_clk         in    1       .          shift clock
test_mode        in    1       static     1 selects scan_clk on every clock mux
scan_en          in    1       static     scan shift enable
scan_in          in    8       scan_clk   scan chain inputs
scan_out         out   8       scan_clk   scan chain outputs
ant_tvalid       in    1       clk_io     antenna stream valid, 1470 ps budget
ant_tready       out   1       clk_io     antenna stream ready
ant_tdata        in    160     clk_io     antenna k: I in [20k+9:20k], Q in [20k+19:20k+10]
ant_tuser        in    2       clk_io     [0] first sample of a symbol, [1] long prefix
sc_valid         in    1       clk_io     section control valid, 1630 ps budget
sc_ready         out   1       clk_io     section control ready
sc_beam          in    2       clk_io     beam of the selection
sc_set           in    4       clk_io     [3] weight bank, [2:0] weight set
beam_tvalid      out   1       clk_io     beam stream valid, 1300 ps output budget
beam_tready      in    1       clk_io     beam stream ready
beam_tdata       out   64      clk_io     {z[n+1] Q, z[n+1] I, z[n] Q, z[n] I}
beam_tuser       out   2       clk_io     beam index
beam_tlast       out   1       clk_io     last beat of a symbol
apb_psel         in    1       pclk       APB3, 5 ns budget each way
apb_penable      in    1       pclk
apb_pwrite       in    1       pclk
apb_paddr        in    12      pclk       byte address, bits [1:0] ignored
apb_pwdata       in    32      pclk
apb_prdata       out   32      pclk
apb_pready       out   1       pclk
apb_pslverr      out   1       pclk
================ ===== ======= ========== ==============================================

Both streams follow AXI4-Stream: a transfer happens on a clk_io rising edge
with TVALID and TREADY both 1, and the master holds TVALID and the data until
the transfer. The antenna source may present transfers back to back. The
source sends at most 2 transfers in any 5 consecutive clk_io cycles, and
``ant_tready`` is 1 at that rate except in reset.

2. Clock phase at the boundary
==============================

clk_io and clk_trk rise on the clk_dfe edge that follows the edge at which the
``div_sync`` register samples 1 during reset (edge 0 samples, edge 1 is the
first clk_io rising edge, then every fourth clk_dfe edge). ``div_phase`` is 1
in the clk_dfe cycle before each clk_io rising edge. The neighbours' dividers
must use the same rule, so the stream ports are timed against one clk_io.

3. Registers
============

The APB port is APB3 with wait states: PREADY stays 0 until the access ends.
Every register except ID lives on clk_dfe, so an access to it crosses to the
datapath and back. Registers are 32 bits wide. Bits not listed read 0 and
ignore writes. A write to a read-only register is ignored without an error.

The register map is given in the following table. ``b`` is the beam, 0 to 3;
the per-beam registers of a beam at or above ULBF_BEAMS give PSLVERR.

=================== ============ ===== ======== ===================================
address             name         type  reset    fields
=================== ============ ===== ======== ===================================
0x000               ID           RO    ULBF     32'h554C_4246
0x004               CTRL         RW    0        [3:0] BEAM_ENABLE (at
                                                ULBF_BEAMS = 3, bit 3 reads 0
                                                and ignores writes)
0x008               STATUS       W1C   0        [0] DIV_MISMATCH, [1] MARK_EARLY,
                                                [2] MARK_MISSING, [7:4] PARITY,
                                                [11:8] MU_SAT, [15:12] OVERFLOW
0x100 + 0x20 b      LOOP         RW    see      [0] ENABLE (0), [7:4] KP_T (2),
                                                [11:8] KI_T (3), [15:12] KP_F (1),
                                                [19:16] KI_F (2)
0x104 + 0x20 b      THRESHOLD    RW    0        [31:0] minimum peak magnitude
0x108 + 0x20 b      MU_INIT      RW    0        [15:0] mu at the beam's start
0x10C + 0x20 b      INC_INIT     RW    0        [31:0] phase increment at the start
0x110 + 0x20 b      MU           RO    0        [31:0] loop word mu, sign-extended
0x114 + 0x20 b      INC          RO    0        [31:0] loop word inc
0x118 + 0x20 b      PEAK         RO    0        [31:0] last window's peak magnitude
0x11C + 0x20 b      SET          RO    0        [3:0] selection of the current
                                                symbol, also of a stopped beam
0x800 to 0xFFC      WEIGHT       RW    kept     [20:0] weight word, see below
=================== ============ ===== ======== ===================================

A STATUS bit is set by its event and cleared by writing 1 to it. An event in
the same cycle as the clearing write leaves the bit set. PARITY, MU_SAT and
OVERFLOW have one bit per beam, beam 0 in the lowest bit.

MU, MU_INIT and the timing loop words use one meaning since release 1.1. The
beam sample y[n] is the antenna combination resampled at n - 0.5 + mu
(section 4.5 of the block specification), with mu = MU[15:0] / 65536 in
[-0.5, 0.5). At mu = 0 the beam signal therefore lies a fixed half sample
(4.07 ns) behind the antenna timing, and the antenna-to-beam latency figure
includes that half sample. The fractional delay seen by the signal is about
1.245 times mu near the centre and approaches mu at the ends (-0.5 at
mu = -0.5, +0.49 at mu = 0.49). In release 1.0, mu gave x(n + mu), so the
same MU_INIT word gives a beam signal half a sample later in release 1.1.

The timing loop locks the correlation peak half a sample after the expected
symbol end. MU_SAT is set when a timing step saturates at the ends of the
range, as before, and the words still apply at symbol index 48. PEAK is the
largest correlation magnitude of the window, and because the interpolation
at mu = 0 lies half way between samples and attenuates the band edges, PEAK
reads about 20% lower at mu = 0 than near the ends of the range for the same
input. The recommended loop gains are KP_T = 15 and KI_T = 5 (block
specification, section 4.6).

The weight window decodes ``apb_paddr[10:9]`` as the beam, ``apb_paddr[8]`` as
the bank and ``apb_paddr[7:2]`` as the word (set * 8 + antenna). Reads return
the 21-bit word in [20:0].

Any access other than to ID ends with PSLVERR (and read data 0) while the
datapath is in reset, and an unmapped address ends with PSLVERR. Section 3.1
of the block specification gives the windows around ``rst_n`` in which
either outcome can occur.

The length of an access is given in the following table, in pclk edges after
the edge that samples its setup phase, with pclk at 100 MHz and clk_dfe at
1228.8 MHz. An access begun in APB reset has its setup phase sampled before
the bridge leaves reset, up to the third pclk edge after ``presetn`` rises.

=================================  ==================================================
access                             ends on
=================================  ==================================================
ID, unmapped or datapath in reset  edge 2 (one wait state)
any other register                 edge 5 (four wait states)
begun in APB reset                 the ninth pclk edge after ``presetn`` rises (the
                                   sixth for the first row)
=================================  ==================================================

Accesses back to back take no longer, and an access in flight at a ``rst_n``
edge ends by edge 5. A reset edge that meets a synchronizer's clock edge can
add one edge to these figures (block specification, section 3.1).

4. Ordering and contention
==========================

The outcome of every case in which two requests can meet on one address or
resource is given in the following table.

========================================= =========================================================
case                                      outcome
========================================= =========================================================
APB weight access and the MAC on one      The access executes in one clk_dfe cycle. If the addressed
macro                                     bank is the active bank of its beam in that cycle (the beam
                                          runs and its current symbol selects that bank), it is
                                          dropped with PSLVERR: no write, read data 0. Otherwise it
                                          executes; the MAC never reads a bank that is not active.
set swap and APB access to the bank       The swap happens when the symbol's first sample is taken at
being selected                            the head capture. An access that executes before it reaches
                                          the bank; one after it gets PSLVERR. Which comes first is
                                          free, so software loads only a bank that no pending selection
                                          names, and checks PSLVERR.
two section-control transfers for one     The later one replaces the earlier one if it is accepted on
beam before the marked first sample       or before the edge that accepts the symbol's marked first
                                          sample; otherwise it waits for the next mark (block
                                          specification, section 4.2).
section-control transfer on the edge      Applies to that symbol.
that accepts the marked first sample
CTRL enable write and a symbol start      Sampled when the first sample is taken; which comes
                                          first is free.
early, late or missing symbol marks       Section 4.1 of the block specification (MARK_EARLY,
                                          MARK_MISSING).
FIFO full                                 ``ant_tready`` is 0 until an entry is free. No sample is lost.
output backpressure                       A two-beat output register follows the arbiter, which
                                          chooses round-robin as a beat enters it. A beat is dropped
                                          when its beam's 4-beat FIFO is full. It is dropped whole,
                                          and OVERFLOW is set. Beats are never split or reordered
                                          within a beam.
div_sync outside reset                    Ignored; DIV_MISMATCH is set if it disagrees with the
                                          running phase. A pulse in the 10 clk_dfe cycles after
                                          ``rst_n`` rises has no defined outcome: it may still load
                                          the divider, or be neither applied nor recorded.
STATUS clear and a new event              The bit stays set.
LOOP, THRESHOLD write and a loop update   The update uses the values it finds; which comes first is
                                          free.
MU_INIT, INC_INIT write                   Used at the beam's next start only.
APB access and rst_n                      PSLVERR, as in section 3.
========================================= =========================================================
