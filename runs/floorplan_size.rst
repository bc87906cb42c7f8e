Die size from the placed netlist
================================

The box was first sized from the plan's estimate of 9,500 um² of cells,
then from the full RTL.  This record keeps the derivation and the two
placements that fixed it.

Derivation
----------

The target is 54% of the L-shaped core, counting cells, taps and macros.
The L-shaped core is the core rectangle less the keep-out under the notch,
which reaches into the core by 40% of the die width and 45% of the die
height (the core margin is 2.16 um on every side, also toward the notch).
For a square box of side W the core area is therefore

   A(W) = (W - 4.32)² - 0.40 W · 0.45 W

The area to hold is taken from the scan-swapped, placed netlist (after
port buffering and the placer's design repair) plus the growth the plan
expects up to routing: five hold buffers (BUFx2) per macro input, 0.28 hold
buffers per flop and one BUFx12-class tree buffer per 20 flops.

The following table gives the figures of the first placement.

=====================================  ==========  =========
item                                   count       um²
=====================================  ==========  =========
placed cells and taps                  105,027     13,208
macros (LEF area)                      20          7,556
hold buffers at macro inputs (1,116)   5,580       490
hold buffers at flops (9,406)          2,634       230
clock tree buffers                     470         -
total at routing, estimate             113,700     21,470
=====================================  ==========  =========

The check script computes the growth from the database in the same way
(706 um² here).  A(W) = 21,470 / 0.54 = 39,760 um² gives W = 225.5 um.  The
die is 225.504 x 225.45 um, a whole number of sites (0.054 um) and rows
(0.27 um).  The width also carries the north macro row: six 16.72 um
macros and three pin channels of at least 5 um need 115.4 um between the
west core edge and the keep-out, which holds for W of 200 um and more.

Runs
----

The first placement used a box of 233.01 um, sized from the synthesized
area before the placer's repair removed 8,420 synthesis buffers.  The
check read::

   FAIL utilization  L core 42535 um2, cells 13208 um2, macros 7556 um2,
        utilization 48.82%, projected routed 50.48% (band 52-56%)

With the box at 225.5 um the same netlist read::

   PASS utilization  L core 39755 um2, cells 13273 um2, macros 7556 um2,
        utilization 52.39%, projected routed 54.17% (band 52-56%)

==========  =========  ===========  ==============  =========
box (um)    L core     placed util  projected util  check
==========  =========  ===========  ==============  =========
233.01      42,535     48.82%       50.48%          fails
225.504     39,755     52.39%       54.17%          passes
==========  =========  ===========  ==============  =========

The growth model leaves out setup repair after the tree and at routing,
which added 8 to 24% of cell area on other ASAP7 blocks.  Placed slack is
within 10 ps of zero here, so little is expected, but the routed figure
must be checked against the 53 to 55% band once the design is routed.

Outline at RTL freeze
---------------------

At RTL freeze the outline became one of the specification's limits: a die
of 49,700 to 50,600 um², from 54% of the L with the frozen netlist's tree
and hold buffers.  Run 10 routed on the box above (50,840 um²), outside
that range, at a routed utilization of 53.72% (21,364 um² of cells, taps
and macros in an L of 39,769 um²).

The die of run 11 is 224.532 x 224.64 um (4,158 sites by 832 rows), or
50,439 um².  With the same margins and notch fractions its L is 39,449
um² (the core rectangle of 48,517 um² less the 9,068 um² keep-out), so
run 10's cells would fill 54.16% of it.  That leaves about 0.8 points,
some 330 um², for the cells that the shift-mode hold repair and the ECO
add before the 55% bound.  The notch, the pin edges and the pin order are
unchanged; the north macro row still needs only 115.4 um of the arm.
