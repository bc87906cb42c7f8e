# ============================================================================
# port_arcs.tcl : database timing of a few ports, one corner
# ============================================================================

# Prints the figures that the hand-off timing model should repeat, timed
# as sign-off times the block (derates and the 10 fF output load) but from
# an ideal edge at each port and with the view's own SPEF.  The clock of
# each figure is the port's own, and its edge lies at time zero, which for
# clk_io is the clk_dfe edge on which clk_io rises.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. .. flow model_sdc.tcl]
read_final_design

set corner $::env(CORNERS)
set views  $::env(ULBF_VIEWS)
read_model_sdc
read_spef $views/ulbf_$corner.spef

set count 0

# ----------------------------------------------------------------------------
# Clock to output
# ----------------------------------------------------------------------------

# Late and early arrival at the port from the clock's edge at its port, at
# the set load of 10 fF and again at 20 fF, with the SPEF read again after
# the load.  The early one is an arc of the early model.
set outputs {
  apb_prdata[0]  pclk
  apb_pready     pclk
  div_phase      clk_dfe
  beam_tdata[0]  clk_io
  beam_tvalid    clk_io
  ant_tready     clk_io
  sc_ready       clk_io
}
foreach {port clock} $outputs {
  set_output_delay 0.0 -clock [get_clocks $clock] [get_ports $port]
}

foreach load {10 20} {
  if {$load != 10} {
    set_load $load [all_outputs]
    read_spef $views/ulbf_$corner.spef
  }
  foreach {port clock} $outputs {
    set pin_load [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e15}]
    foreach side {max min} {
      set end [lindex [find_timing_paths -to [get_ports $port] -path_delay $side] 0]
      if {$end eq "" || [get_name [get_property $end startpoint_clock]] ne $clock} {
        set arrival none
      } else {
        set arrival [format %.1f [get_property [lindex [get_property $end points] end] arrival]]
      }
      set kind [expr {$side eq "max" ? "clock_to_output" : "clock_to_output_early"}]
      puts [format "port-arc %s %s %s %s %.1f %s" $corner $port $kind $clock $pin_load $arrival]
      incr count
    }
  }
}

# ----------------------------------------------------------------------------
# Input setup and hold
# ----------------------------------------------------------------------------

# With the input delay at zero on the port's clock, the setup that the
# port needs is the capture period less the slack, and the hold is the
# negative hold slack.  Both still hold the clock uncertainty.  The delay
# of a clk_io port counts from the clk_dfe port, without clk_io's source
# latency through the divider.  The timer then still credits that source
# path as common to launch and capture, so reconvergence pessimism removal
# is turned off here, where no launch clock path exists.
set ::sta_crpr_enabled 0
set inputs {
  div_sync       clk_dfe
  apb_pwdata[0]  pclk
  ant_tdata[0]   clk_io
  ant_tvalid     clk_io
  sc_valid       clk_io
  beam_tready    clk_io
}
foreach {port clock} $inputs {
  set_input_delay 0.0 -clock [get_clocks $clock] -source_latency_included [get_ports $port]
  set period [get_property [get_clocks $clock] period]
  foreach {kind side} {setup max hold min} {
    set end [lindex [find_timing_paths -from [get_ports $port] -path_delay $side] 0]
    if {$end eq "" || [get_name [get_property $end endpoint_clock]] ne $clock} {
      set value none
    } elseif {$kind eq "setup"} {
      set value [format %.1f [expr {$period - [get_property $end slack]}]]
    } else {
      set value [format %.1f [expr {-[get_property $end slack]}]]
    }
    puts "port-arc $corner $port $kind $clock - $value"
    incr count
  }
}

puts "port-arcs $corner complete $count"
