# ============================================================================
# ulbf_clocks.tcl : functional clocks and their uncertainty
# ============================================================================

# ----------------------------------------------------------------------------
# clk_dfe
# ----------------------------------------------------------------------------

create_clock -name clk_dfe -period 813.8 [get_ports clk_dfe]
set_clock_uncertainty -setup 24.4 [get_clocks clk_dfe]
set_clock_uncertainty -hold  8.0  [get_clocks clk_dfe]

# ----------------------------------------------------------------------------
# clk_trk and clk_io
# ----------------------------------------------------------------------------

# The mux cell is u_cell inside u_mux_NAME, beside the inverter of its
# select. Synthesis either flattens the clock unit into dotted names or
# keeps it as a hierarchy, which a pattern cannot cross, so the second case
# names the leaf through its parent.
proc mux_output {mux} {
  set pins [get_pins -quiet -hierarchical *${mux}*u_cell/Y]
  if {![llength $pins]} {
    foreach cell [get_cells -hierarchical $mux] {
      set pins [get_pins [get_full_name $cell]/u_cell/Y]
    }
  }
  return $pins
}

# Divided clocks on the trk and io mux outputs, the roots of their trees. The
# divider flops drive the muxes from QN, and the tree builder fails on a
# generated clock at a register output, so the clocks sit on the mux.
# Both rise on clk_dfe edge 1, which is the phase that the divider's
# 11, 01, 10, 00 sequence gives in hardware. Every path between clk_dfe,
# clk_trk and clk_io is therefore timed as a single cycle.
create_generated_clock -name clk_trk \
    -source [get_ports clk_dfe] -master_clock clk_dfe -edges {1 3 5} \
    [mux_output u_mux_trk]
set_clock_uncertainty -setup 48.8 [get_clocks clk_trk]
set_clock_uncertainty -hold  8.0  [get_clocks clk_trk]

# Divide by 4 on the io mux output, rising with clk_trk on clk_dfe edge 1
create_generated_clock -name clk_io \
    -source [get_ports clk_dfe] -master_clock clk_dfe -edges {1 5 9} \
    [mux_output u_mux_io]
set_clock_uncertainty -setup 97.7 [get_clocks clk_io]
set_clock_uncertainty -hold  8.0  [get_clocks clk_io]

# ----------------------------------------------------------------------------
# pclk
# ----------------------------------------------------------------------------

create_clock -name pclk -period 10000.0 [get_ports pclk]
set_clock_uncertainty -setup 300.0 [get_clocks pclk]
set_clock_uncertainty -hold  8.0   [get_clocks pclk]
