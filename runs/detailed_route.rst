Detailed route
==============

Detailed routing starts from the saved global route of run 8
(``make redo-route``).

Run 8: stopped in the first pass
--------------------------------

The router stopped after eight minutes of its first pass, at 28.6 GB::

   [ERROR DRT-0255] Maze Route cannot find path of net u_tracker/u_correlator/net7564
      in worker of routeBox ( 15960 215460 ) ( 19950 219450 ).
   Failed to find a path between pin u_tracker/u_correlator/u_sram_delay2_0/u_macro/wd_in[53]
      and source aps: ( 616 384 3 ) (Idx) / ( 19950 215676 ) (coords)
   Error: detail_route.tcl, 54 DRT-0255

All 19 failures were signal pins of four tracker macros: the three west
delay-line macros (MY, pins facing east at x = 18.88 um) and the beam-3
products macro (R0, pins facing west at x = 72.776 um).  Each failed worker
widened its search to the whole die, which is where the memory went.

The fakeram pins are 24 nm squares on M4 at the macro edge.  The router's
pin access found no planar access point on any macro pin
(``#macroValidPlanarAp = 0``), so every macro pin is reached by a via to
M5.  In all four failing macros an M5 track (pitch 48 nm) runs through the
pin column.  Two trials on a copy of the global-route database, run to 20%
of the first pass:

=========================================================  ==============
change                                                     DRT-0255
=========================================================  ==============
macro-grid M5 straps and via stacks within 1.2 um of the   19, as before
pins of the four macros removed
the four macros moved by 12 or 24 nm so that the pin       none
column lies between two M5 tracks
=========================================================  ==============

Run 9: the pin columns off the M5 tracks
----------------------------------------

A hook before detailed routing moved seven macros by 12 or 24 nm in x so
that no M5 track crossed a pin column.  The router then ran without
DRT-0255, but it converged slowly and stalled at the macro edges::

   iteration   0      1     2     5     8     9    10
   violations  30650  4856  3618  1256  1160  1142  1132

Of the 1,256 violations after iteration 5, 581 were ``Lef58EolKeepOut``
on M5, 196 ``Rect Only``, 145 ``Short`` (router wires against a macro
edge on M4) and 130 ``Metal Spacing``.  Almost all lay within 5 um of the
pin columns of the products and delay-line macros (x = 60 to 75 um and
15 to 20 um), where the pins of a 128 x 64 macro are only 144 nm apart.
The run was stopped after iteration 10.

Pin access explained it.  The fakeram pins sit 60 nm above a multiple of
48 nm from the macro's lower edge, so they are centred on the M4 tracks
(offset 12 nm, pitch 48 nm) only when the lower edge lies on a multiple of
48 nm.  None of the 20 macros did.  Pin access on a copy of the global
route, before and after moving every macro onto such a row, read::

   placed as in run 8:        #macroGenAp = 10089  #macroValidPlanarAp = 0     #macroValidViaAp = 1656
   lower edges on 48 nm:      #macroGenAp = 1160   #macroValidPlanarAp = 1160  #macroValidViaAp = 0

With the pins on the tracks every macro pin has planar access on M4, and
none needs a via to M5.

Run 10: the macros on the M4 tracks
-----------------------------------

flow/pre_detail_route.tcl now moves each macro, lowest first, to the
nearest 48 nm row that keeps it inside the core and clear of every other
instance (1 to 42 nm, all 20 macros), then removes the grid and builds it
again from the floorplan's script, since the macros' M4 supply rails have
moved under the macro-grid vias.  Both rails pass ``check_power_grid``
after the rebuild.  The x moves of run 9 are dropped, since planar access
does not use M5.  The macro placement script is unchanged, so the placed
and global-route databases of run 8 still apply.  A later floorplan
should place the macros on these rows from the start, which makes the
hook do nothing.
