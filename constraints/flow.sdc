# ============================================================================
# flow.sdc : implementation constraints, functional and shift paths together
# ============================================================================

# The flow reads a copy of this file from its results folder, where the
# shared files are not, so they are then found from the project root.
set constraints [file dirname [file normalize [info script]]]
if {![file exists $constraints/ulbf_clocks.tcl]} {
  set constraints [file normalize constraints]
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# test_mode and scan_en are left free, so scan_clk runs through all four
# muxes beside the functional clocks, and placement, the tree and repair
# see the shift paths between the trees as well as the functional ones.
source $constraints/ulbf_clocks.tcl

create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0   [get_clocks scan_clk]

# scan_clk and the functional clocks meet only behind the four clock muxes,
# which select one or the other, so no path runs between them
set_clock_groups -logically_exclusive \
    -group [get_clocks scan_clk] \
    -group [get_clocks {clk_dfe clk_trk clk_io pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Environment and functional budgets
# ----------------------------------------------------------------------------

# Every input's minimum delay is ULBF_PORT_HOLD_MARGIN ps below sign-off's
# (constraints/ulbf_environment.tcl: port_min_delay)
set ::ulbf_port_hold_margin $::env(ULBF_PORT_HOLD_MARGIN)

source $constraints/ulbf_environment.tcl
source $constraints/ulbf_budgets.tcl

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# test_mode and scan_en change only between shift and capture, at scan_clk
# speed, so they get half a scan_clk period
set scan_arrival [at_mean_arrival scan_clk]
set test_inputs  [get_ports {test_mode scan_en}]
set_input_delay {*}$scan_arrival -max 5000.0 $test_inputs
set_input_delay {*}$scan_arrival -min [port_min_delay]    $test_inputs
