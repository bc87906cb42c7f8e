Run 13: 30 ps shift margin, and registers behind clock gates
=============================================================

Run 13 is `make signoff` from a clean checkout of commit 8c3e074, on a
new machine (build/ empty).  It was stopped by hand in detailed routing,
after the repair at global route had shown that its one change, the 30 ps
shift-mode hold margin, costs more than the outline allows, and after a
diagnostic on its global-routed database had found the cause of run 12's
shift-mode miss elsewhere.  Nothing of run 13 was signed off.

1. The repair at global route
-----------------------------

`make grt-repair` printed (FF session, then SS, then func)::

   eco shift before
   worst slack min -7.47
   tns min -467.71
   [INFO RSZ-0046] Found 6936 endpoints with hold violations.
   [INFO FLW-0971] eco shift: 5450 new or resized cells
   eco shift after
   worst slack min 29.71
   ...
   eco func before
   worst slack max -82.32
   tns max -2570.49
   worst slack min 10.02
   [INFO FLW-0971] eco func: 11 new or resized cells
   eco func after
   worst slack max 6.93

`make utilization` on the two databases (the repair's input and output)
read 54.01% and 55.42% of the L core, against the band of 53 to 55%.  The
hold slack at FF in shift mode is crowded between 10 and 30 ps: counted
with `find_timing_paths -slack_max` on the repair's input, 186 endpoints
lie under 10 ps, 761 under 15, 3,668 under 20 and 6,936 under 30.  A
30 ps margin is therefore not affordable at this outline.

2. Why run 12's scan-input endpoint read met in the flow
--------------------------------------------------------

Run 12 missed shift-mode hold at sign-off only on the path from scan_in[1]
into u_loop_ctrl/g_beam[3].inc_q[28] (SI), -9.5 ps at FF, while the
flow's sessions had read it as met.  On run 13's global-routed database,
in a session at FF alone with the flow's copy of the shift constraints,
that path reads::

   Endpoint: u_loop_ctrl/g_beam[3].inc_q[28]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop)
   Path Group: unconstrained

The flop has no clock in the session.  It sits behind the loop control's
clock gate (u_loop_ctrl/g_beam[3].u_clock_gate/u_icg, ICGx1), and shift
mode holds scan_en, and with it the gate's SE input, at 1.  OpenSTA then
passes no rising edge through the gate, so every register behind a clock
gate is unclocked in the flow's shift-mode sessions, and its hold is
neither reported nor repaired; sign-off times those registers (the
tool traps list this under 'signoff help closing', section asap7).  The
same hypothesis of run 12, that the constraints read before the
parasitics pick another reference register, was tested on the same
database: with the constraints read after the parasitics the worst
shift-mode hold at FF moved from -7.47 to -7.42 ps, so it is not the
cause.

3. Fix
------

The flow's copies of the shift constraints (the repair at global route,
the routed check and the crossing table) hold SE at 1 on the 9,787 scan
flops instead of at the scan_en port, and leave the 24 clock-gate inputs
(SE and ENA) unchecked (flow/shift_session.tcl, commit bdad9c2).
Sign-off reads constraints/shift.sdc unchanged.  On the same database at
FF:

======================================  ====================  ====================
figure                                  scan_en at the port   SE at the scan flops
======================================  ====================  ====================
scan_in[1] to inc_q[28] (SI)            unconstrained         +6.23 ps
worst shift hold                        -7.47 ps              -3.83 ps
total negative shift hold               -467.71 ps            -95.86 ps
endpoints under 0 / 10 / 15 / 20 ps     144 / 186 / 761 /     63 / 190 / 1,487 /
                                        3,668                 6,028
mean-arrival reference register         u_egress/g_beam[0].   u_tracker/
                                        u_beat_fifo/          u_cordic_rotate/
                                        entry_q[202]          angle_1[10]
======================================  ====================  ====================

The reference register moves because the mean arrival now counts the
gated registers as well.  The shift margin returns to 10 ps, the margin
under which every clocked endpoint of run 12 met hold at sign-off.  The
crossing table's shift rows now count the gated registers too; on this
database (global-route parasitics) its shift groups read no negative
slack.

`make signoff` also no longer stops when the routed check (FLW-0976)
finds a miss: it goes on from the detailed router's database so that
sign-off and the own checks read the misses, and then fails (commit
cd5ab0d).  Run 14 is the next clean `make signoff` with both changes.
