# ============================================================================
# ulbf_environment.tcl : port drive, port load and derates
# ============================================================================

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram macros have a typical view only, so they take 10%
foreach macro {fakeram7_64x21 fakeram_256x64 fakeram7_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Port hold margin of the flow
# ----------------------------------------------------------------------------

# Inputs' minimum delay.  Sign-off's sessions read 0.  The flow's own
# constraints (flow.sdc and its shift-mode sessions) set
# ::ulbf_port_hold_margin, which takes that many ps off every input's
# minimum delay, so that the flow repairs port hold with a margin: in run
# 16 the port paths read 16.8 ps less hold slack at sign-off (FF) than at
# the flow's global-route repair, and were the only hold misses.
proc port_min_delay {} {
  if {[info exists ::ulbf_port_hold_margin]} {
    return [expr {-1.0 * $::ulbf_port_hold_margin}]
  }
  return 0.0
}
