# ============================================================================
# ulbf_budgets.tcl : functional port budgets and crossing bounds
# ============================================================================

source /opt/signoff/sdc.tcl

# Budgets count from each clock's mean arrival at its registers
set arrival {}
foreach clock {clk_dfe clk_trk clk_io pclk} {
  dict set arrival $clock [at_mean_arrival $clock]
}

# ----------------------------------------------------------------------------
# Antenna stream, clk_io
# ----------------------------------------------------------------------------

set ant_inputs [get_ports {ant_tvalid ant_tdata[*] ant_tuser[*]}]
set_input_delay {*}[dict get $arrival clk_io] -max 1470.0 $ant_inputs
set_input_delay {*}[dict get $arrival clk_io] -min [port_min_delay]    $ant_inputs

set_output_delay {*}[dict get $arrival clk_io] -max 1627.6 [get_ports ant_tready]
set_output_delay {*}[dict get $arrival clk_io] -min 0.0    [get_ports ant_tready]

# ----------------------------------------------------------------------------
# Section control, clk_io
# ----------------------------------------------------------------------------

set sc_inputs [get_ports {sc_valid sc_beam[*] sc_set[*]}]
set_input_delay {*}[dict get $arrival clk_io] -max 1630.0 $sc_inputs
set_input_delay {*}[dict get $arrival clk_io] -min [port_min_delay]    $sc_inputs

set_output_delay {*}[dict get $arrival clk_io] -max 1627.6 [get_ports sc_ready]
set_output_delay {*}[dict get $arrival clk_io] -min 0.0    [get_ports sc_ready]

# ----------------------------------------------------------------------------
# Beam stream, clk_io
# ----------------------------------------------------------------------------

set beam_outputs [get_ports {beam_tvalid beam_tdata[*] beam_tuser[*] beam_tlast}]
set_output_delay {*}[dict get $arrival clk_io] -max 1300.0 $beam_outputs
set_output_delay {*}[dict get $arrival clk_io] -min 0.0    $beam_outputs

set_input_delay {*}[dict get $arrival clk_io] -max 1627.6 [get_ports beam_tready]
set_input_delay {*}[dict get $arrival clk_io] -min [port_min_delay]    [get_ports beam_tready]

# ----------------------------------------------------------------------------
# Divider alignment, clk_dfe
# ----------------------------------------------------------------------------

set_input_delay {*}[dict get $arrival clk_dfe] -max 330.0 [get_ports div_sync]
set_input_delay {*}[dict get $arrival clk_dfe] -min [port_min_delay]   [get_ports div_sync]

set_output_delay {*}[dict get $arrival clk_dfe] -max 406.9 [get_ports div_phase]
set_output_delay {*}[dict get $arrival clk_dfe] -min 0.0   [get_ports div_phase]

# ----------------------------------------------------------------------------
# APB, pclk
# ----------------------------------------------------------------------------

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}[dict get $arrival pclk] -max 5000.0 $apb_inputs
set_input_delay {*}[dict get $arrival pclk] -min [port_min_delay]    $apb_inputs

set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}[dict get $arrival pclk] -max 5000.0 $apb_outputs
set_output_delay {*}[dict get $arrival pclk] -min 0.0    $apb_outputs

# pclk is asynchronous to clk_dfe. The request and acknowledge levels cross
# through two-stage synchronizers, and the address, data and response words
# are held stable while their level is up, so each crossing is only bounded
# to one clk_dfe period, launch to capture.
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_dfe]
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks clk_dfe] -to [get_clocks pclk]

# Hold is not checked across the asynchronous pclk boundary
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_dfe]
set_false_path -hold -from [get_clocks clk_dfe] -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and presetn are asynchronous and reach only the clear pins of their
# reset synchronizers. The assertion path is bounded to one clk_dfe period.
set_max_delay 813.8 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# Release is retimed by the synchronizers, so the port has no hold relation
set_false_path -hold -from [get_ports {rst_n presetn}]

# ----------------------------------------------------------------------------
# Scan chain ports
# ----------------------------------------------------------------------------

# A stitched chain is timed in the clock of its first or last register.
# Before stitching the scan ports reach no register and take clk_dfe.
set half_period {clk_dfe 406.9 clk_trk 813.8 clk_io 1627.6 pclk 5000.0}
set register_clock {}
foreach clock [dict keys $half_period] {
  foreach register [all_registers -clock $clock -cells] {
    dict set register_clock [get_full_name $register] $clock
  }
}

proc chain_clock {cells register_clock} {
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $register_clock $name]} {
      return [dict get $register_clock $name]
    }
  }
  return clk_dfe
}

foreach port [get_ports scan_in[*]] {
  set cells [get_fanout -from $port -endpoints_only -only_cells -flat]
  set clock [chain_clock $cells $register_clock]
  set_input_delay {*}[dict get $arrival $clock] -max [dict get $half_period $clock] $port
  set_input_delay {*}[dict get $arrival $clock] -min [port_min_delay] $port
}

foreach port [get_ports scan_out[*]] {
  set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
  set clock [chain_clock $cells $register_clock]
  set_output_delay {*}[dict get $arrival $clock] -max [dict get $half_period $clock] $port
  set_output_delay {*}[dict get $arrival $clock] -min 0.0 $port
}
