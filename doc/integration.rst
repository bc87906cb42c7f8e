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

2. Clocks and resets
====================

clk_dfe enters at the south edge and must arrive from the same root as the
neighbours' clk_dfe. The block's insertion delay is 350 ps to its clk_dfe
registers and 420 ps to its clk_trk and clk_io registers, at the slow corner,
to match the neighbours. clk_trk and clk_io are made inside the block.

The following table gives the mean insertion reached on run 14 with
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

Every reset by ``rst_n`` needs one ``div_sync`` pulse, timed as in section 3.3
of the block specification, and the neighbours' dividers must load on the same
rule, so that all clk_io rise on the same clk_dfe edge (interface
specification, section 2). ``div_phase`` shows the block's clk_io phase for a
check at the chip level.

``pclk`` is asynchronous to clk_dfe. ``rst_n`` and ``presetn`` may be asserted
asynchronously and are released inside the block.

3. Test
=======

``test_mode`` = 1 selects ``scan_clk`` on every clock of the block, and
``scan_en`` = 1 shifts the eight chains from ``scan_in`` to ``scan_out``.
After shift mode, ``rst_n`` must be pulsed with ``div_sync`` as at power-up.

4. Hand-off views
=================

``make views`` writes the GDS, LEF, the final netlist, and a Liberty timing
model and SPEF at the slow, typical and fast corners, each corner from a
session with that corner alone loaded, and the SDC of both modes. The
models are written from the functional constraints without the ports'
driving cell, so the chip level supplies its own drivers. They carry no
clock uncertainty. Figures that rest on the fakeram macros, whose Liberty
is typical only, are estimates.

The models relate their arcs to ``clk_dfe`` and ``pclk`` only. The model
writer relates an arc only to a clock whose source is a port, and clk_trk
and clk_io are created on clock muxes inside the block. The ports timed on
clk_io (the ``ant_``, ``sc_`` and ``beam_`` groups) therefore have no arc
in the models. They were closed to the following budgets, counted from
clk_io's mean arrival at the block's registers, and chip-level timing of
these ports must use the netlist and SPEF.

===============================================================  =========  =========  =========
ports                                                            direction  max delay  min delay
===============================================================  =========  =========  =========
``ant_tvalid``, ``ant_tdata``, ``ant_tuser``                     in         1470.0 ps  0.0 ps
``sc_valid``, ``sc_beam``, ``sc_set``                            in         1630.0 ps  0.0 ps
``beam_tready``                                                  in         1627.6 ps  0.0 ps
``ant_tready``, ``sc_ready``                                     out        1627.6 ps  0.0 ps
``beam_tvalid``, ``beam_tdata``, ``beam_tuser``, ``beam_tlast``  out        1300.0 ps  0.0 ps
===============================================================  =========  =========  =========

``make port-arcs`` compares a few arcs of the models with the database at
the slow and fast corners. Its figures for the release are in the release
record.

5. Power
========

On the sustained workload at SS the block draws 120.0 mW, 91.2 mW of it in
the macros. The macro figure comes from the fakeram models' typical-only
Liberty on the workload's activity (4.9 mW a weight macro, 4.3 mW each
other macro) and is an estimate. It is over twice the specification's
assumption of 1.5 mW per 64x21 and 2.5 mW per larger macro (42 mW in
all), so the drop below is pessimistic against that assumption. With each rail fed at points across 16 um pads on a 50 um pitch, the
static drop at SS is 1.73% on VDD (10.9 mV) and 1.30% on VSS (8.2 mV),
both at weight macros (run 14). That is 58% and 43% of the block's 3%
limit; the drop of the chip's own grid comes on top.

6. Open items
=============

The following are open on the release database (run 14):

- The Liberty models have no arcs for the ports on clk_io, and some
  arcs are up to 24 ps optimistic against the database (section 4).
- Hold at FF has 1.7 ps (func) and 1.6 ps (shift) to spare, both on
  scan-input paths; the chip's scan_in drivers should not arrive earlier
  than the block's mean clock arrival.
- The fakeram macros have typical-only Liberty: the paths that touch
  them, the macros' power and the static drop are estimates.
- The timing loop under-corrects a positive mu (design review S8); the
  fix needs one more sample of look-ahead and is not part of release 1.0.
