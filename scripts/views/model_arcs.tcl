# ============================================================================
# model_arcs.tcl : timing model arcs set to the database's figures
# ============================================================================

# Sourced by flow/views.tcl, which rewrites with these procedures the model
# that write_timing_model has just written, in the same session.

# ----------------------------------------------------------------------------
# Clock of an arc
# ----------------------------------------------------------------------------

# An arc on clk_dfe comes from clk_dfe itself or from clk_io, which the
# model writer saw on the clk_dfe port (flow/model_sdc.tcl)
proc arc_clock {port related direction} {
  if {$related ne "clk_dfe"} {
    return $related
  }
  set found {}
  foreach clock {clk_dfe clk_io} {
    if {$direction eq "in"} {
      set_input_delay 0.0 -clock [get_clocks $clock] $port
      set ends [find_timing_paths -from $port -to [get_clocks $clock] -path_delay max]
      unset_input_delay -clock [get_clocks $clock] $port
    } else {
      set ends [find_timing_paths -from [get_clocks $clock] -to $port -path_delay max -unconstrained]
    }
    if {[llength $ends]} {
      lappend found $clock
    }
  }
  if {[llength $found] != 1} {
    error "model_arcs: [get_full_name $port] has paths with [llength $found] of clk_dfe and clk_io"
  }
  return [lindex $found 0]
}

# ----------------------------------------------------------------------------
# Database figures, in ps
# ----------------------------------------------------------------------------

# Largest margin over the worst paths to the capture clock: data arrival
# at the register, less the clock's latency from its port, plus the
# register's own check.  The input delay must not take the source latency
# of clk_io, which runs from the clk_dfe port through the divider.
proc arc_margin {port clock type edge} {
  set side [expr {$type eq "setup_rising" ? "max" : "min"}]
  set_input_delay 0.0 -clock [get_clocks $clock] -source_latency_included $port
  set ends [find_timing_paths -${edge}_from $port -to [get_clocks $clock] \
                -path_delay $side -group_path_count 20 -endpoint_path_count 1]
  unset_input_delay -clock [get_clocks $clock] $port
  set best {}
  foreach end $ends {
    set arrival [$end data_arrival_time]
    set latency [$end target_clk_delay]
    if {$side eq "max"} {
      set margin [expr {$arrival - $latency + [$end margin]}]
    } else {
      set margin [expr {$latency - $arrival + [$end margin]}]
    }
    if {$best eq "" || $margin > $best} {
      set best $margin
    }
  }
  return [expr {$best eq "" ? "" : $best * 1e12}]
}

# Arrival and transition at an output, late (max) or early (min), from its
# clock's edge at time zero, at the load that is set on the port
proc arc_output {port clock edge side} {
  set end [lindex [find_timing_paths -from [get_clocks $clock] -${edge}_to $port \
                       -path_delay $side -unconstrained] 0]
  if {$end eq ""} {
    return {}
  }
  set slew [get_property $port slew_${side}_${edge}]
  return [list [expr {[$end data_arrival_time] * 1e12}] $slew]
}

# ----------------------------------------------------------------------------
# Rewrite of the model
# ----------------------------------------------------------------------------

proc read_model {library} {
  set file [open $library]
  set text [read $file]
  close $file
  if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {capacitive_load_unit\s*\(1,\s*fF\)} $text]} {
    error "model_arcs: $library is not in ps and fF"
  }
  return [split $text "\n"]
}

proc write_model {library lines} {
  set file [open $library w]
  puts -nonewline $file [join $lines "\n"]
  close $file
}

# The library's comment, which travels with the model
proc set_model_comment {library text} {
  set lines [read_model $library]
  set index [lsearch -regexp $lines {^\s*comment\s*:\s*"[^"]*"\s*;}]
  if {$index < 0} {
    error "model_arcs: no comment line in $library"
  }
  regexp {^(\s*comment\s*:\s*)} [lindex $lines $index] -> head
  lset lines $index "${head}\"$text\";"
  write_model $library $lines
}

# Setup and hold take the database's margins with the session's derates
proc write_check_arcs {library} {
  set pin ""
  set related ""
  set type ""
  set edge ""
  set clocks [dict create]
  set count 0
  set out {}
  foreach line [read_model $library] {
    if {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin]} {
      set related ""
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set type ""
      set edge ""
    } elseif {[regexp {related_pin\s*:\s*"(\w+)"} $line -> related]} {
    } elseif {[regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
      if {[regexp {^(setup|hold|recovery|removal)_} $type] && $type ni {setup_rising hold_rising}} {
        error "model_arcs: $pin has a $type arc, which is not rewritten"
      }
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
    } elseif {$type in {setup_rising hold_rising} && $edge ne "" &&
              [regexp {^(\s*)values\("[^"]*"\);} $line -> indent]} {
      set port [get_ports $pin]
      if {![dict exists $clocks $pin]} {
        dict set clocks $pin [arc_clock $port $related in]
      }
      set clock [dict get $clocks $pin]
      set margin [arc_margin $port $clock $type $edge]
      if {$margin eq ""} {
        error "model_arcs: no $type path from $pin ($edge) to $clock"
      }
      set line [format {%svalues("%.5f");} $indent $margin]
      set edge ""
      incr count
    }
    lappend out $line
  }
  write_model $library $out
  puts "model_arcs: $count setup and hold values from the database"
}

# The model writer passes each output's table through the arrival at the
# driver's own load, which holds the wire from driver to port, while the
# chip level reads it at the load outside the block.  Where the driver sits
# far from its pin (13 to 18 fF of wire) that read up to 56 ps short at SS.
# Every point of the tables is therefore timed again at its own load, which
# is set on all outputs before the SPEF is read once more.
#
# A table holds one delay, which the chip level reads for setup and hold
# alike, and the early path to an output can be far shorter than the late
# one (190 ps at SS on ant_tready).  The late figures go into the model,
# and the early ones into a copy of it for the chip level's hold analysis.
#
# The writer also gives each output the capacitance of its wire inside the
# block.  A tool that added it to the net would read the tables, which hold
# that wire already, 13 to 18 fF too far out, so it is written as zero.
proc write_output_arcs {library early_library spef} {
  set lines [read_model $library]

  # Loads of each output's tables
  set pin ""
  set type ""
  set axes [dict create]
  set clocks [dict create]
  foreach line $lines {
    if {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin]} {
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set type ""
    } elseif {[regexp {related_pin\s*:\s*"(\w+)"} $line -> related]} {
    } elseif {[regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
      if {[regexp {_edge$} $type] && $type ne "rising_edge"} {
        error "model_arcs: $pin has a $type arc, which is not rewritten"
      }
      if {$type eq "rising_edge" && ![dict exists $clocks $pin]} {
        dict set clocks $pin [arc_clock [get_ports $pin] $related out]
      }
    } elseif {$type eq "rising_edge" && [regexp {index_1\("([^"]*)"\)} $line -> axis]} {
      dict lappend axes $pin {*}[split [string map {" " ""} $axis] ","]
    }
  }

  # Timing at each load
  set loads [lsort -real -unique [concat {*}[dict values $axes]]]
  set figures [dict create]
  foreach load $loads {
    set_load $load [all_outputs]
    read_spef $spef
    dict for {pin axis} $axes {
      if {$load ni $axis} {
        continue
      }
      foreach edge {rise fall} {
        foreach side {max min} {
          set figure [arc_output [get_ports $pin] [dict get $clocks $pin] $edge $side]
          if {![llength $figure]} {
            error "model_arcs: no path to $pin ($edge) from [dict get $clocks $pin]"
          }
          dict set figures $pin,$edge,$load,$side $figure
        }
      }
    }
  }

  # Tables, late in the model and early in its copy
  set type ""
  set table ""
  set direction ""
  set count 0
  set late_lines {}
  set early_lines {}
  foreach line $lines {
    set early_line $line
    if {[regexp {^library\s*\((\w+)\)(.*)$} $line -> name rest]} {
      set early_line "library (${name}_early)$rest"
    } elseif {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin]} {
    } elseif {[regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
    } elseif {$direction eq "output" && [regexp {^(\s*capacitance\s*:\s*)[-0-9.eE]+\s*;} $line -> head]} {
      set line "${head}0.0000;"
      set early_line $line
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set type ""
      set table ""
    } elseif {[regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
      set table [list $edge 0]
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line -> edge]} {
      set table [list $edge 1]
    } elseif {[regexp {index_1\("([^"]*)"\)} $line -> axis]} {
      set axis [split [string map {" " ""} $axis] ","]
    } elseif {$type eq "rising_edge" && $table ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
      lassign $table edge column
      foreach side {max min} {
        set row {}
        foreach load $axis {
          lappend row [format %.5f [lindex [dict get $figures $pin,$edge,$load,$side] $column]]
        }
        set values($side) "${indent}values(\"[join $row ,]\");"
      }
      set line $values(max)
      set early_line $values(min)
      set table ""
      incr count
    }
    lappend late_lines $line
    lappend early_lines $early_line
  }
  write_model $library $late_lines
  write_model $early_library $early_lines
  puts "model_arcs: $count clock-to-output tables at [llength $loads] loads from the database, late and early"
}
