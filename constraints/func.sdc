# ============================================================================
# func.sdc : functional mode, clk_dfe with its divided clocks and pclk
# ============================================================================

# The flow reads a copy of this file from its results folder, where the
# shared files are not, so they are then found from the project root.
set constraints [file dirname [file normalize [info script]]]
if {![file exists $constraints/ulbf_clocks.tcl]} {
  set constraints [file normalize constraints]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode selects the functional clock on every mux and the
# functional input of every scan flop and clock gate
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks, environment and budgets
# ----------------------------------------------------------------------------

source $constraints/ulbf_clocks.tcl

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source $constraints/ulbf_environment.tcl
source $constraints/ulbf_budgets.tcl

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# test_mode, scan_en and scan_clk are static in this mode. They get half a
# clk_dfe period like any other port.
set test_inputs [get_ports {test_mode scan_en scan_clk}]
set_input_delay {*}[dict get $arrival clk_dfe] -max 406.9 $test_inputs
set_input_delay {*}[dict get $arrival clk_dfe] -min [port_min_delay]   $test_inputs
