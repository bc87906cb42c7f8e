# ============================================================================
# crossings.tcl : crossing slacks of one mode at one corner
# ============================================================================

set synchronous {clk_dfe clk_trk clk_io}
set trees       {clk_dfe clk_trk clk_io pclk}
set path_limit  1000000

set mode   $::env(ULBF_MODE)
set corner $::env(ULBF_CORNER)
set figures [open $::env(ULBF_FIGURES) w]
fconfigure $figures -translation lf

proc emit {args} {
  puts $::figures [join $args "\t"]
  flush $::figures
}

# A figure that cannot be had ends the session without its closing line
proc give_up {reason} {
  emit error $::mode $::corner $reason
  puts "crossings: $reason"
  exit 1
}

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
  foreach file $::env($name) {
    if {![file exists $file]} {
      give_up "$name names $file, which does not exist"
    }
  }
  return $::env($name)
}

proc optional {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

emit session $mode $corner

# ----------------------------------------------------------------------------
# Corner and database
# ----------------------------------------------------------------------------

# One corner per session. With both loaded, a divided clock's source latency
# through the divider takes its early side from the fast corner.
suppress_message STA 1212
foreach library [required ULBF_LIBERTY] {
  read_liberty $library
  emit liberty $mode $corner [file tail $library]
}
read_db [required ULBF_ODB]
emit database $mode $corner $::env(ULBF_ODB)

# Via resistance and the layer RC for estimation, from the platform
source [required ULBF_LAYER_RC]

# ----------------------------------------------------------------------------
# Exception and derate records
# ----------------------------------------------------------------------------

# Each exception command is wrapped to keep its file, line and objects, so
# that the table can name its reason and the clocks that it covers. The
# call list is built apart because the timer reads its caller's command
# text as a list.
set records {}

proc record_call {command arguments} {
  set file ""
  set line ""
  for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict exists $frame file] && [dict exists $frame line]} {
      set file [dict get $frame file]
      set line [dict get $frame line]
      break
    }
  }
  lappend ::records [list $command $file $line $arguments]
}

foreach command {set_multicycle_path set_false_path set_clock_groups
                 set_max_delay set_min_delay set_timing_derate} {
  rename ::$command ::recorded_$command
  proc ::$command {args} [format {
    record_call %1$s $args
    set call [linsert $args 0 ::recorded_%1$s]
    uplevel 1 $call
  } $command]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The mode's files are sourced from the project root, as sign-off reads them
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set here [pwd]
cd [required ULBF_ROOT]
foreach sdc [required ULBF_SDC] {
  if {[catch {uplevel #0 [list source $sdc]} message]} {
    give_up "$sdc: $message"
  }
  emit sdc $mode $corner $sdc
}
foreach sdc [optional ULBF_EXTRA_SDC] {
  if {[catch {uplevel #0 [list source $sdc]} message]} {
    give_up "$sdc: $message"
  }
  emit sdc $mode $corner $sdc
}
cd $here

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A SPEF wins, then extraction of a detail-routed database, then the global
# route's estimate
proc detail_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

set spef [optional ULBF_SPEF]
if {$spef ne ""} {
  if {![file exists $spef]} {
    give_up "ULBF_SPEF names $spef, which does not exist"
  }
  read_spef $spef
  emit parasitics $mode $corner spef $spef
} elseif {[detail_routed]} {
  # Extracted parasitics reach the timer only through a SPEF file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [required RCX_RULES]
  close [file tempfile extracted crossings.spef]
  write_spef $extracted
  read_spef $extracted
  file delete $extracted
  emit parasitics $mode $corner extracted [file tail $::env(RCX_RULES)]
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  emit parasitics $mode $corner global_route ""
} else {
  give_up "the database holds neither a detailed nor a global route"
}

# Drivers without parasitics, from the timer's own list. Those that drive
# a load count against the parasitics; a dummy load's open output does not.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  give_up "no parasitic annotation report"
}
set loaded 0
set listed 0
foreach line [split $annotation "\n"] {
  if {[string match "Found * partially*" $line]} {
    break
  }
  if {![string match " *" $line]} {
    continue
  }
  set name [string trim $line]
  incr listed
  set pin [sta::find_pin $name]
  if {$pin ne "NULL"} {
    set nets [get_nets -quiet -of_objects $pin]
  } else {
    set nets [get_nets -quiet -of_objects [get_ports -quiet $name]]
  }
  if {![llength $nets] && $pin eq "NULL"} {
    incr loaded
  } elseif {[llength $nets] && [llength [get_pins -of_objects $nets]] + [llength [get_ports -quiet -of_objects $nets]] > 1} {
    incr loaded
  }
}
if {$listed != $unannotated} {
  give_up "the annotation report lists $listed of $unannotated unannotated drivers"
}
emit unannotated $mode $corner $unannotated $loaded

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------

# Registers and macros are grouped by the clock at their clock pin in
# functional mode. The shift session reads the groups that the functional
# session wrote, since scan_clk then clocks every tree.
set group_of [dict create]

if {$mode eq "func"} {
  foreach clock $trees {
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      dict set group_of [get_full_name [$pin instance]] $clock
    }
  }
  # Macros too, where their Liberty models no register
  set macro_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_masters [[$inst getMaster] getName]
    }
  }
  foreach master [lsort -unique $macro_masters] {
    foreach cell [get_cells -filter "ref_name == $master" *] {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        foreach clock [get_property $pin clocks] {
          if {[get_name $clock] in $trees} {
            dict set group_of [get_full_name $cell] [get_name $clock]
          }
        }
      }
    }
  }
  set registers [open $::env(ULBF_REGISTERS_OUT) w]
  dict for {name clock} $group_of {
    puts $registers "$clock\t$name"
  }
  close $registers
} else {
  set registers [open [required ULBF_REGISTERS] r]
  while {[gets $registers line] >= 0} {
    lassign [split $line "\t"] clock name
    dict set group_of $name $clock
  }
  close $registers
}

set group_cells [dict create]
dict for {name clock} $group_of {
  dict lappend group_cells $clock $name
}
foreach clock $trees {
  if {![dict exists $group_cells $clock]} {
    give_up "no register is clocked by $clock"
  }
  set names [dict get $group_cells $clock]
  set cells {}
  foreach name $names {
    set inst [sta::find_instance $name]
    if {$inst eq "NULL"} {
      give_up "register $name of $clock is not in the database"
    }
    lappend cells $inst
  }
  dict set group_cells $clock $cells
  emit registers $mode $corner $clock [llength $cells]
}

# A port's pin belongs to the top instance, which is in no group
proc group_of_pin {pin} {
  set name [get_full_name [$pin instance]]
  if {[dict exists $::group_of $name]} {
    return [dict get $::group_of $name]
  }
  return other
}

# ----------------------------------------------------------------------------
# Slack between the trees
# ----------------------------------------------------------------------------

# Whole-mode worst slack, for the log
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Path ends live only until the next search, so each search is read into
# records of slack, startpoint, endpoint and both groups at once
proc path_records {paths} {
  if {[llength $paths] >= $::path_limit} {
    give_up "[llength $paths] paths reach the search limit"
  }
  set records {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      give_up "slack '$slack' of a path cannot be read"
    }
    set startpoint [get_property $path startpoint]
    set endpoint   [get_property $path endpoint]
    lappend records [list $slack [get_full_name $startpoint] [get_full_name $endpoint] \
                       [group_of_pin $endpoint] [group_of_pin $startpoint]]
  }
  return $records
}

# An endpoint that two searches reach is counted once
proc path_line {kind check from to records} {
  set worst ""
  set start ""
  set end ""
  set endpoints [dict create]
  foreach record $records {
    lassign $record slack startpoint endpoint
    dict set endpoints $endpoint 1
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set start $startpoint
      set end   $endpoint
    }
  }
  if {$worst ne ""} {
    set worst [format %.1f $worst]
  }
  emit $kind $::mode $::corner $check $from $to [dict size $endpoints] $worst $start $end
}

set checks {setup max hold min}

if {$mode eq "func"} {
  foreach from $synchronous {
    foreach to $synchronous {
      if {$from eq $to} {
        continue
      }
      foreach {check delay} $checks {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                     -path_delay $delay -group_path_count $path_limit \
                     -endpoint_path_count 1 -unique_paths_to_endpoint]
        path_line group $check $from $to [path_records $paths]
      }
    }
  }

  # Bounded asynchronous paths (hold is false-pathed on them)
  foreach {from to} {pclk clk_dfe clk_dfe pclk} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                 -path_delay max -group_path_count $path_limit \
                 -endpoint_path_count 1 -unique_paths_to_endpoint]
    path_line bound setup $from $to [path_records $paths]
  }
  foreach port {rst_n presetn} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay max \
                 -group_path_count $path_limit -endpoint_path_count 1 -unique_paths_to_endpoint]
    path_line bound setup $port reset [path_records $paths]
  }
} else {
  # scan_clk launches and captures every path, so each tree's mux output
  # gets a copy of it, and the copies sort the paths by tree as the
  # functional clocks do. A path search from a list of registers instead
  # does not end in this OpenROAD for some of them. The copies must leave
  # the worst hold path of every register endpoint as it was where a
  # register launches it. Port delays lose their reference pin, so paths
  # to and from ports are not compared.
  set uncertainty [dict create]
  write_sdc [file rootname $::env(ULBF_FIGURES)].sdc
  set written [open [file rootname $::env(ULBF_FIGURES)].sdc r]
  foreach line [split [read $written] "\n"] {
    if {[regexp {^set_clock_uncertainty\s+-(setup|hold)\s+([-\d.eE]+)\s+(\[get_clocks \{)?scan_clk\M} \
           $line -> check value]} {
      dict set uncertainty $check $value
    }
  }
  close $written
  if {[dict size $uncertainty] != 2} {
    give_up "the written shift constraints hold no setup and hold uncertainty of scan_clk"
  }

  proc worst_per_endpoint {} {
    set result [dict create]
    foreach record [path_records [find_timing_paths -path_delay min -group_path_count $::path_limit \
                                    -endpoint_path_count 1 -unique_paths_to_endpoint]] {
      lassign $record slack startpoint endpoint capture launch
      if {$launch in $::trees && $capture in $::trees} {
        dict set result $endpoint $slack
      }
    }
    return $result
  }
  set before [worst_per_endpoint]

  foreach {tree mux} {clk_dfe u_mux_dfe clk_trk u_mux_trk clk_io u_mux_io pclk u_mux_pclk} {
    set root [get_pins -hierarchical */$mux/u_cell/Y]
    if {[llength $root] != 1} {
      give_up "no single output of the $tree clock mux $mux"
    }
    create_generated_clock -name shift_$tree -source [get_ports scan_clk] \
      -master_clock scan_clk -divide_by 1 $root
    set_clock_uncertainty -setup [dict get $uncertainty setup] [get_clocks shift_$tree]
    set_clock_uncertainty -hold  [dict get $uncertainty hold]  [get_clocks shift_$tree]
    set_propagated_clock [get_clocks shift_$tree]
  }

  foreach tree $trees {
    set clocked [all_registers -clock [get_clocks shift_$tree] -cells]
    foreach cell $clocked {
      if {[group_of_pin [lindex [get_pins -of_objects $cell] 0]] ne $tree} {
        give_up "[get_full_name $cell] is behind the $tree mux in shift mode but not on $tree in func"
      }
    }
    if {[llength $clocked] != [llength [dict get $group_cells $tree]]} {
      give_up "[llength $clocked] registers behind the $tree mux, [llength [dict get $group_cells $tree]] on $tree in func"
    }
  }

  set after [worst_per_endpoint]
  set compared 0
  dict for {endpoint slack} $before {
    if {![dict exists $after $endpoint] || abs($slack - [dict get $after $endpoint]) > 0.05} {
      give_up "the scan_clk copies change the hold slack at $endpoint"
    }
    incr compared
  }
  emit copies $mode $corner $compared

  foreach from $trees {
    foreach to $trees {
      if {$from ne $to} {
        set paths [find_timing_paths -from [get_clocks shift_$from] -to [get_clocks shift_$to] \
                     -path_delay min -group_path_count $path_limit \
                     -endpoint_path_count 1 -unique_paths_to_endpoint]
        path_line group hold $from $to [path_records $paths]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

# The register groups that an exception's objects stand for. A clock stands
# for the registers that it clocks, which in shift mode are all of them.
proc object_groups {objects} {
  set groups {}
  foreach object $objects {
    if {[regexp {_p_(\w+)$} $object -> type]} {
      set found [list $type $object]
    } else {
      set found {}
      foreach {type command} {Clock get_clocks Port get_ports Instance get_cells Pin get_pins} {
        foreach item [$command -quiet $object] {
          lappend found $type $item
        }
      }
    }
    foreach {type item} $found {
      switch $type {
        Clock {
          set name [get_name $item]
          if {$name in $::trees} {
            lappend groups $name
          } elseif {$name eq "scan_clk"} {
            lappend groups {*}$::trees
          }
        }
        Instance {
          set name [get_full_name $item]
          if {[dict exists $::group_of $name]} {
            lappend groups [dict get $::group_of $name]
          }
        }
        Pin {
          set group [group_of_pin $item]
          if {$group in $::trees} {
            lappend groups $group
          }
        }
      }
    }
  }
  return [lsort -unique $groups]
}

proc object_names {objects} {
  set names {}
  foreach object $objects {
    if {![regexp {_p_(\w+)$} $object -> type]} {
      lappend names $object
    } elseif {$type in {Clock LibertyCell} || [catch {get_full_name $object} name]} {
      lappend names [get_name $object]
    } else {
      lappend names $name
    }
  }
  if {[llength $names] > 3} {
    set names [list {*}[lrange $names 0 2] "and [expr {[llength $names] - 3}] more"]
  }
  return [join $names ", "]
}

# The comment lines right above a command, or one on its own line
proc reason_of {file line} {
  if {$file eq "" || ![file exists $file]} {
    return ""
  }
  set handle [open $file r]
  set lines [split [read $handle] "\n"]
  close $handle
  set text {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set content [string trim [lindex $lines $index]]
    if {![string match "#*" $content]} {
      break
    }
    set text [linsert $text 0 [string trim [string trimleft $content "#"]]]
  }
  if {![llength $text] && [regexp {;\s*#\s*(.*)$} [lindex $lines [expr {$line - 1}]] -> trailing]} {
    set text [list $trailing]
  }
  return [join $text " "]
}

set root [file normalize $::env(ULBF_ROOT)]
foreach record $records {
  lassign $record command file line arguments
  set place [string map [list $root/ {}] [file normalize $file]]:$line
  if {$command eq "set_timing_derate"} {
    set flags {}
    set objects {}
    set value ""
    foreach argument $arguments {
      if {[string match "-*" $argument]} {
        lappend flags $argument
      } elseif {[string is double -strict $argument]} {
        set value $argument
      } else {
        lappend objects {*}$argument
      }
    }
    emit derate $mode $corner $place [join $flags " "] $value [object_names $objects]
    continue
  }

  if {$command eq "set_clock_groups"} {
    set groups {}
    set flags {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set argument [lindex $arguments $index]
      if {$argument eq "-group"} {
        incr index
        lappend groups [object_groups [lindex $arguments $index]]
      } elseif {[string match "-*" $argument]} {
        lappend flags $argument
      }
    }
    set covered {}
    foreach first $groups {
      foreach second $groups {
        if {$first ne $second} {
          foreach from $first {
            foreach to $second {
              if {$from ne $to} {
                lappend covered "$from>$to"
              }
            }
          }
        }
      }
    }
    emit exception $mode $corner $command $place [join $flags " "] "" "" \
      [join [lsort -unique $covered] " "] [reason_of $file $line]
    continue
  }

  # From, to and through lists; a missing side covers every tree
  set from $trees
  set to   $trees
  set flags {}
  set value ""
  set shown {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    switch -glob -- $argument {
      -from - -rise_from - -fall_from {
        incr index
        set objects [lindex $arguments $index]
        set from [object_groups $objects]
        lappend shown "from [object_names $objects]"
      }
      -to - -rise_to - -fall_to {
        incr index
        set objects [lindex $arguments $index]
        set to [object_groups $objects]
        lappend shown "to [object_names $objects]"
      }
      -through - -rise_through - -fall_through {
        incr index
        lappend shown "through [object_names [lindex $arguments $index]]"
      }
      -* {
        lappend flags $argument
      }
      default {
        set value $argument
      }
    }
  }
  set covered {}
  foreach source $from {
    foreach target $to {
      if {$source ne $target} {
        lappend covered "$source>$target"
      }
    }
  }
  emit exception $mode $corner $command $place [join $flags " "] $value [join $shown "; "] \
    [join $covered " "] [reason_of $file $line]
}

emit done $mode $corner
close $figures
