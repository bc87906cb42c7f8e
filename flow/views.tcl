# ============================================================================
# views.tcl : hand-off views of the routed block, one corner
# ============================================================================

# Each corner runs in a session of its own.  With both corners loaded, the
# fast timing model takes the slow clock-to-output, which hides hold
# misses at the chip level.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] model_sdc.tcl]
source [file join [file dirname [info script]] .. scripts views model_arcs.tcl]
read_final_design

set corner $::env(CORNERS)
set views  $::env(ULBF_VIEWS)
file mkdir $views

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/ulbf_$corner.spef

# ----------------------------------------------------------------------------
# Timing model in the functional mode
# ----------------------------------------------------------------------------

read_model_sdc
read_spef $views/ulbf_$corner.spef

set edges [add_port_to_clock clk_io]
puts "views: clk_io on the clk_dfe port, edges $edges"

write_timing_model -library_name ulbf_$corner $views/ulbf_$corner.lib

# The model writer sets the derates aside while it times.  The chip level
# derates the clock-to-output arcs as any cell delay, but not the setup
# and hold arcs, so these take the block's derates and the clock-to-output
# arcs none.  The early copy of the model is for hold at the chip level.
write_check_arcs $views/ulbf_$corner.lib
unset_timing_derate
write_output_arcs $views/ulbf_$corner.lib $views/ulbf_${corner}_early.lib $views/ulbf_$corner.spef

set note "Arcs of the ports timed on clk_io run from the clk_dfe edge on which clk_io\
 rises, the edge that ends the cycle in which div_phase is 1. Setup and hold values\
 include the block's derates, and clock-to-output values none. No clock uncertainty."
set_model_comment $views/ulbf_$corner.lib $note
set_model_comment $views/ulbf_${corner}_early.lib "$note Early clock-to-output, for hold."

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ulbf.lef
  write_verilog $views/ulbf.v
}
