Pins of the hand-off LEF
========================

``make views-check`` holds the abstract LEF that ``make views`` writes to
the documents that integration reads. The ports and their directions come
from the port table of the ULBF interface specification (section 1). That
document states no edge or order, so the edges, the order along each edge
and the size of the notch come from the pin table of the ULBF integration
notes (section 1). The check passes when every port bit is a signal pin of
the LEF and no other signal pin is there, each direction agrees, each pin
lies on its edge, and the pins of each edge come in the listed order. The
west edge runs south to north, and the notch floor and the south edge run
west to east, as the notes give them. A bus range is taken in the order
written, so ``scan_in[7:0]`` starts with bit 7 and ``ant_tdata[0..159]``
with bit 0. A missing file, a LEF line that the reader does not know, or a
table that it cannot read fails the check.

The views in build/views were written by ``make views`` from the routed
database of run 10. The check passed on them with the following lines::

   PASS ports       347 port bits, 347 signal pins
   PASS directions  347 pins as the interface
   PASS edge-west   165 of 165 pins on the west edge, outer faces at x = 0.000 to 0.000 um for 0.000 +/- 0.001 um
   PASS edge-notch  78 of 78 pins on the notch floor, outer faces at y = 123.930 to 123.930 um for 123.998 +/- 0.27 um
   PASS edge-south  104 of 104 pins on the south edge, outer faces at y = 0.000 to 0.000 um for 0.000 +/- 0.001 um
   PASS order-west  165 pins south to north in the documented order, 19.109 to 66.341 um
   PASS order-notch 78 pins west to east in the documented order, 145.302 to 215.526 um
   PASS order-south 104 pins west to east in the documented order, 86.407 to 185.287 um
   views-check: pass, 0 of 11 checks failed

``make views-check-fault`` writes bad copies of that LEF and of the two
documents to build/views-check and runs the check on each. Every case was
rejected by the check named in the following table.

======================= ================================================== ============
case                    change                                             check failed
======================= ================================================== ============
edge_moved              div_sync moved to the south edge                   edge-west
order_swapped           ant_tuser[1] and ant_tuser[0] trade places         order-west
pin_in_notch            beam_tready raised by its depth into the notch     edge-notch
pin_removed             apb_pslverr left out                               ports
pin_added               spare_out added on the notch floor                 ports
direction_flipped       beam_tlast given as an input                       directions
polygon_shape           ant_tdata[5] drawn as a polygon                    lef
lef_missing             no LEF at the given path                           lef
port_width_unreadable   width of ant_tdata not a number                    interface
pin_table_incomplete    div_phase left out of the pin table                pin-table
======================= ================================================== ============

The LEF carries no outline of the notch, because its obstruction covers
the whole bounding box on every layer. The notch floor is therefore taken
from the fractions in the notes (123.998 um), and the pin faces at
123.930 um are accepted within one row of 0.27 um. A pin that leaves the
line shared by the other notch pins fails, but the whole row could move up
by as much as 0.34 um, into the notch, without being found. The position of
clk_dfe along the south edge, pin layers and pin sizes are not checked.
Both targets are among the own checks of ``make signoff``.

Run 11
------

``make views`` was run again on run 11's routed database, and ``make
views-check`` passed all 11 checks on its LEF (224.532 x 224.640 um, 347
signal and 2 supply pins; notch-floor pins at y = 123.660 um, which is the
floorplan's notch rounded to whole rows, against 123.552 um from the
fractions, within the 0.27 um allowed).
