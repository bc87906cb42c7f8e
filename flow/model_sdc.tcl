# ============================================================================
# model_sdc.tcl : routed block and constraints for the timing model
# ============================================================================

# Read by flow/views.tcl, which writes the model, and by
# scripts/views/port_arcs.tcl, which compares its arcs with the database.

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The flow's own 6_final.sdc is not read: its set_driving_cell on clk_dfe
# and pclk would stay in the session whatever came after, and every arc
# would then carry the driver's delay, which the chip level adds again.
proc read_final_design {} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db {*}[hier_options] $::env(RESULTS_DIR)/6_final.odb
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Functional constraints without the ports' drivers and delays, so that
# every arc starts or ends at the port itself.  The chip level supplies its
# own drivers, and the model writer sets port delays aside anyway.  A load
# set after the SPEF is timed wrongly until the SPEF is read again, so the
# caller reads the SPEF after this.
proc read_model_sdc {} {
  set ::clock_tree_built 1
  set skipped {set_driving_cell set_input_delay set_output_delay}
  foreach command $skipped {
    rename ::$command ::ulbf_$command
    proc ::$command {args} {}
  }
  read_sdc [file dirname $::env(ULBF_SDC)]/func.sdc
  foreach command $skipped {
    rename ::$command {}
    rename ::ulbf_$command ::$command
  }
}

# ----------------------------------------------------------------------------
# clk_io at the clk_dfe port
# ----------------------------------------------------------------------------

# The model writer relates an arc only to a clock that is defined on a
# port.  clk_io is therefore defined again with the clk_dfe port added to
# its mux output, on the same edges of clk_dfe, and stopped at the port so
# that it reaches no register that way.  Arcs to and from clk_io registers
# then relate to the clk_dfe edge on which clk_io rises.
proc add_port_to_clock {name} {
  set clock  [get_clocks $name]
  set master [get_clocks clk_dfe]
  set half   [expr {[$master period] / 2.0}]
  set edges  {}
  foreach time [list {*}[$clock waveform] [$clock period]] {
    lappend edges [expr {1 + round($time / $half)}]
  }

  set pins [list {*}[$clock sources] [get_ports clk_dfe]]
  create_generated_clock -name $name -add -source [get_ports clk_dfe] \
      -master_clock $master -edges $edges $pins
  set_propagated_clock [get_clocks $name]
  set_sense -type clock -stop_propagation -clocks [get_clocks $name] [get_ports clk_dfe]
  return $edges
}
