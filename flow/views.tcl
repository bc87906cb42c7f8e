# ============================================================================
# views.tcl : hand-off views of the routed block, one corner
# ============================================================================

# Each corner runs in a session of its own.  With both corners loaded, the
# fast timing model takes the slow clock-to-output, which hides hold
# misses at the chip level.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set corner $::env(CORNERS)
set views  $::env(ULBF_VIEWS)
file mkdir $views

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The timer sees extracted parasitics only once they are read back
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/ulbf_$corner.spef
read_spef $views/ulbf_$corner.spef

# ----------------------------------------------------------------------------
# Timing model in the functional mode
# ----------------------------------------------------------------------------

# Functional constraints without the ports' driving cell (flow/model_sdc.tcl)
source [file join [file dirname [info script]] model_sdc.tcl]
read_model_sdc

write_timing_model -library_name ulbf_$corner $views/ulbf_$corner.lib

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ulbf.lef
  write_verilog $views/ulbf.v
}
