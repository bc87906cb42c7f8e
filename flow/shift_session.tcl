# ============================================================================
# shift_session.tcl : scan enable as the flow's shift-mode sessions hold it
# ============================================================================

# Sourced by the flow's copies of constraints/shift.sdc right after the
# ports' reference register is chosen (Makefile: grt-repair and eco), which
# sign-off and these sessions therefore choose alike, with scan_en held at
# the port; sign-off reads constraints/shift.sdc itself.
#
# OpenSTA passes no clock edge through an ICG cell whose SE is held at 1.
# With scan_en constant at the port, every register behind a clock gate is
# unclocked in the flow's sessions, and its shift-mode hold is neither seen
# nor repaired: on run 13's global-routed database the path from scan_in[1]
# into u_loop_ctrl/g_beam[3].inc_q[28] (SI) read "unconstrained", while
# sign-off timed the same path at -9.5 ps at FF on run 12.  Here SE is held
# at 1 on the scan flops only, so the clock gates pass scan_clk; their own
# SE and ENA inputs, which scan_en holds open in shift mode, get no check.
set ulbf_flop_se {}
set ulbf_gate_in {}
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {[string match SDFH* $ref]} {
    set field ulbf_flop_se
    set names {SE}
  } elseif {[string match ICG* $ref]} {
    set field ulbf_gate_in
    set names {SE ENA}
  } else {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in $names} {
      lappend $field $pin
    }
  }
}
if {![llength $ulbf_flop_se] || ![llength $ulbf_gate_in]} {
  error "shift_session.tcl: [llength $ulbf_flop_se] scan flop SE pins and [llength $ulbf_gate_in] clock gate inputs found"
}
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 $ulbf_flop_se
set_false_path -to $ulbf_gate_in
puts "shift_session: SE held at 1 on [llength $ulbf_flop_se] scan flops, [llength $ulbf_gate_in] clock gate inputs unchecked"

# Every input's minimum delay is ULBF_PORT_HOLD_MARGIN ps below sign-off's,
# as in the flow's func constraints (constraints/ulbf_environment.tcl:
# port_min_delay)
set ::ulbf_port_hold_margin $::env(ULBF_PORT_HOLD_MARGIN)
