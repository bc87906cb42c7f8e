Divider alignment on the routed netlist
=======================================

``make fourstate-netlist`` repeats the divided-clock alignment check of the
RTL on the final netlist. The netlist is simulated in Icarus with the kit's
cell models and no delays, and every register, the divider included, starts
at X. The bench applies the reset sequence of the block specification
(section 3.3) at its minimum lengths: ``rst_n`` low for 64 clk_dfe cycles,
one ``div_sync`` pulse sampled at cycle 24, ``presetn`` low for 4 pclk
cycles, and ``test_mode`` and ``scan_en`` held at 0. From the first clk_io
edge on, it checks the rule of the ULBF interface specification (section 2)
once per clk_dfe cycle:

* clk_io rises on the clk_dfe edge after the one that samples ``div_sync``,
  then on every fourth edge, in the same time step as clk_dfe;
* clk_trk rises on that edge and every second one, and both clocks hold
  their levels between edges;
* ``div_phase`` at the port is 1 exactly in the cycle before each clk_io
  rise.

The clock levels and edges are checked at the clock-mux outputs and at every
leaf net of the ungated clk_trk and clk_io trees, which the run script lists
from the netlist. Three ``div_sync`` pulses after the release, one at each
phase that disagrees with the running divider, must leave the phase alone.
The run covers 160 clk_dfe cycles from the first clk_io edge.

The netlist was that of run 10 (``build/run10/6_final.v``), given as
``FOURSTATE_NETLIST``. The default, the flow's current ``6_final.v``, was not
run because the flow was rebuilding it. The check passed::

   netlist /work/main/build/run10/6_final.v
   time build: 9 s
   NOTE  divider unknown before div_sync: yes
   NOTE  leaves checked: 109 clk_trk, 60 clk_io
   NOTE  160 clk_dfe cycles checked from the first clk_io edge, 40 clk_io edges aligned, 3 pulses outside reset
   time simulation: 9 s
   PASS fourstate-netlist: clk_trk, clk_io and div_phase aligned to clk_dfe from div_sync for 160 clk_dfe cycles

Models
------

The kit ships Verilog models for the RVT cells only, while the netlist
contains 203 cell types in three threshold flavours, as the following table
shows. The divider and ``div_sync`` registers are SDFHx4 and SDFHx2 in SLVT.

========= ========== =========== ==============================================
flavour   types      instances   model
========= ========== =========== ==============================================
R         59         61,665      kit file, unchanged
L         69         17,312      run-time copy of the RVT file, cells renamed
SL        75         27,725      run-time copy of the RVT file, cells renamed
========= ========== =========== ==============================================

The copies change the module names and nothing else. Before they were
adopted, the Liberty functions (TT) of all 144 L and SL types were compared
once, outside the target, with those of their RVT namesakes and found
identical. The scan flops
(SDFHx1, SDFHx2, SDFHx4), the clock gates (ICGx1), the HB4 scan delay cells
and the BUF and CKINVDC tree cells therefore run the kit's own primitives
and UDP tables.

Icarus parses specify blocks and ignores them, and it then drives the
delayed clock and data nets of ``$setuphold`` as copies of the cell inputs.
Timing checks are therefore not simulated, and the flops clock as in the
kit. Icarus reports "sorry: ifnone with an edge-sensitive path is not
supported" three times for each SEQ model file, for the zero-delay set and
reset paths of DFFASRHQNx1, which change nothing here. The macros are handled as in the RTL check. The kit's
fakeram models get "(clk \*> rd_out)" for the edge path that Icarus rejects,
and fakeram7_128x64 uses the project's model.

Faults
------

``make fourstate-netlist-fault`` writes three faulty copies of the netlist
with sed into build/fourstate/netlist_faults and runs the check on each. A
copy counts only when its rewired connection is found in it and the check
builds, runs and says FAIL. On the netlist of run 10 every copy failed, as
the following table shows.

============== ================================================ ==========
copy           change                                           errors
============== ================================================ ==========
sync_late      one more flop on ``div_sync`` before the          960
               divider's sync register, so the load comes one
               clk_dfe edge late
phase_stuck    ``div_phase`` cut from its driver and tied low    40
leaf_inverted  leaf net ``clknet_leaf_0_io_clock_regs`` driven   240
               through an inverter
============== ================================================ ==========

Not checked
-----------

The simulation has no delays, so insertion delay and skew are not seen
here. The leaves of the gated trees (MACs, tracker, loop control) are not
checked, because their gates close when reset ends with every beam
disabled. DIV_MISMATCH is not read, and shift mode is not run. Neither
target is yet part of the own checks of ``make signoff``.

Run 11
------

On run 11's routed netlist (the default path after ``make redo-final``)
``make fourstate-netlist`` read::

   NOTE  leaves checked: 109 clk_trk, 59 clk_io
   NOTE  160 clk_dfe cycles checked from the first clk_io edge, 40 clk_io edges aligned, 3 pulses outside reset
   PASS fourstate-netlist: clk_trk, clk_io and div_phase aligned to clk_dfe from div_sync for 160 clk_dfe cycles
