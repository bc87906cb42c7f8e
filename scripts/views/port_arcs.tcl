# ============================================================================
# port_arcs.tcl : database timing of a few ports, one corner
# ============================================================================

# Prints the figures that the hand-off timing model should repeat:
# clock-to-output at the outputs' 10 fF load, and the setup needed at an
# input relative to its clock's edge at the clock port.  The timing is set
# up as for the model (flow/views.tcl), with the view's own SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set corner $::env(CORNERS)
set views  $::env(ULBF_VIEWS)
read_spef $views/ulbf_$corner.spef

source [file join [file dirname [info script]] .. .. flow model_sdc.tcl]
read_model_sdc

# ----------------------------------------------------------------------------
# Clock to output
# ----------------------------------------------------------------------------

# The launch edge of every clock here is at time 0, so the arrival at the
# port is the clock-to-output from the clock port
foreach port {apb_prdata[0] apb_pready div_phase beam_tdata[0] beam_tvalid} {
  set ends [find_timing_paths -to [get_ports $port] -path_delay max]
  if {![llength $ends]} {
    puts "port-arc $corner $port clock_to_output none -"
    continue
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set arrival [get_property [lindex $points end] arrival]
  set clock [get_name [get_property $end startpoint_clock]]
  puts [format "port-arc %s %s clock_to_output %s %.1f" $corner $port $clock $arrival]
}

# ----------------------------------------------------------------------------
# Input setup
# ----------------------------------------------------------------------------

# With the input delay at zero from the clock's ideal edge, the setup that
# the port needs is the capture period less the slack (clock uncertainty
# included)
foreach {port clock} {div_sync clk_dfe apb_pwdata[0] pclk ant_tdata[0] clk_io} {
  set_input_delay 0.0 -clock $clock [get_ports $port]
  set ends [find_timing_paths -from [get_ports $port] -path_delay max]
  if {![llength $ends]} {
    puts "port-arc $corner $port setup none -"
    continue
  }
  set end [lindex $ends 0]
  set period [get_property [get_clocks $clock] period]
  set slack [get_property $end slack]
  puts [format "port-arc %s %s setup %s %.1f" $corner $port $clock [expr {$period - $slack}]]
}
