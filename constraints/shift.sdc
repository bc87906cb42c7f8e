# ============================================================================
# shift.sdc : scan shift mode, scan_clk on every register
# ============================================================================

set constraints [file dirname [file normalize [info script]]]
if {![file exists $constraints/ulbf_environment.tcl]} {
  set constraints [file normalize constraints]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode selects scan_clk on all four clock muxes, the scan input of every
# scan flop, and opens every clock gate
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------

# scan_clk reaches the clk_dfe and pclk trees through their muxes and the
# clk_trk and clk_io trees through the matched delay cells
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0   [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

source $constraints/ulbf_environment.tcl

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set scan_arrival [at_mean_arrival scan_clk]

# Every input but the clock and the resets gets half a scan_clk period,
# the scan chain inputs included
set shift_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {rst_n presetn}} {
    lappend shift_inputs $port
  }
}
set_input_delay {*}$scan_arrival -max 5000.0 $shift_inputs
set_input_delay {*}$scan_arrival -min [port_min_delay]    $shift_inputs

set_output_delay {*}$scan_arrival -max 5000.0 [all_outputs]
set_output_delay {*}$scan_arrival -min 0.0    [all_outputs]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and presetn are asynchronous and reach only the clear pins of their
# reset synchronizers. The assertion path keeps the functional bound.
set_max_delay 813.8 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# Release is retimed by the synchronizers, so the port has no hold relation
set_false_path -hold -from [get_ports {rst_n presetn}]
