# ============================================================================
# model_sdc.tcl : functional constraints as the hand-off timing model sees them
# ============================================================================

# Read by flow/views.tcl, which writes the model, and by
# scripts/views/port_arcs.tcl, which compares its arcs with the database.
# The constraints are read without the ports' driving cell, which
# write_timing_model would otherwise count into every arc; the chip level
# supplies its own drivers.
proc read_model_sdc {} {
  set ::clock_tree_built 1
  rename ::set_driving_cell ::ulbf_set_driving_cell
  proc ::set_driving_cell {args} {}
  read_sdc [file dirname $::env(ULBF_SDC)]/func.sdc
  rename ::set_driving_cell {}
  rename ::ulbf_set_driving_cell ::set_driving_cell
}
