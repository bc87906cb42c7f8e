# ============================================================================
# eco.tcl : timing repair in one mode, at global route or after routing
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(ULBF_ECO_IN) $::env(ULBF_ECO_SDC)

# func reads the flow's constraints and repairs slew, capacitance, setup
# and hold; shift reads the shift-mode constraints and repairs hold only
set mode $::env(ULBF_ECO_MODE)
if {$mode ni {func shift}} {
  utl::error FLW 970 "ULBF_ECO_MODE must be func or shift, not $mode"
}
source [file join [file dirname [info script]] clock_latency.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# With both corners loaded the divided clocks take the judged corner's
# source latency (flow/clock_latency.tcl), an estimate.  A func session
# with one corner loaded times them as sign-off does, from the tree, and
# judges setup at the slow corner and hold at the fast one.
set single [expr {[llength $::env(CORNERS)] == 1}]
set corner [lindex $::env(CORNERS) 0]
proc judges {check} {
  if {!$::single} {
    return 1
  }
  return [expr {$check eq "setup" ? $::corner eq "slow" : $::corner eq "fast"}]
}
proc latency_for {corner} {
  if {!$::single} {
    use_source_latency $corner
  }
}
proc latency_off {} {
  if {!$::single} {
    unset_clock_latency -source [get_clocks {clk_trk clk_io}]
  }
}

proc detail_routed {block} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}
set routed [detail_routed $block]
if {!$routed && ![grt::have_routes]} {
  utl::error FLW 974 "$::env(ULBF_ECO_IN) has neither a global nor a detailed route"
}

set stem        [file rootname $::env(ULBF_ECO_OUT)]
set input_odb   $::env(RESULTS_DIR)/$::env(ULBF_ECO_IN)
set output_odb  $::env(RESULTS_DIR)/$::env(ULBF_ECO_OUT)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# extract_parasitics rewrites the detailed wires that it reads (odb's
# orderWires), and a database written after it has lost most of them
# (run 12).  Extraction therefore runs in a session of its own on a
# database that is already written, and this session only reads the SPEF.
proc extract_spef {odb spef} {
  set commands [join [list \
    "read_db [hier_options] $odb" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $::env(RCX_RULES)" \
    "write_spef $spef"] "\n"]
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    /dev/stdin << $commands >@ stdout 2>@ stderr
}

# The resizer estimates the nets that it creates itself
proc read_parasitics {odb name} {
  if {!$::routed} {
    estimate_parasitics -global_routing
    return
  }
  estimate_parasitics -placement
  set spef $::env(RESULTS_DIR)/$name.spef
  extract_spef $odb $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_mode {mode label} {
  puts "eco $mode $label"
  if {$mode eq "func"} {
    if {[judges setup]} {
      latency_for slow
      report_worst_slack -max
      report_tns
    }
    if {[judges hold]} {
      latency_for fast
      report_worst_slack -min
    }
    latency_off
  } else {
    report_worst_slack -max
    report_worst_slack -min
    report_tns -min
  }
  report_check_types -max_slew -max_capacitance -violators
}

# Worst setup and hold slack in ps and the count of slew and capacitance
# misses, each with the floor below which it counts as missed
proc missed_figures {mode setup_floor hold_floor} {
  if {$mode eq "func"} {
    set setup n/a
    set hold  n/a
    set missed 0
    if {[judges setup]} {
      latency_for slow
      set setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
      set missed [expr {$missed || $setup < $setup_floor}]
    }
    if {[judges hold]} {
      latency_for fast
      set hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
      set missed [expr {$missed || $hold < $hold_floor}]
    }
    latency_off
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set missed [expr {$missed || $electrical > 0}]
  } else {
    set setup n/a
    set electrical n/a
    set hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    set missed [expr {$hold < $hold_floor}]
  }
  return [list $missed "setup $setup ps, hold $hold ps, $electrical slew or capacitance misses"]
}

# Markers of a detailed-route report, and those among them whose sources
# name one of the given nets (a dict keyed by net name).  A report that
# cannot be read, or that holds fewer markers than the router counted, is
# an error.
proc markers_on_nets {report nets} {
  if {![file readable $report]} {
    utl::error FLW 989 "eco: router report $report cannot be read"
  }
  set own 0
  set total 0
  set fh [open $report]
  while {[gets $fh line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    incr total
    foreach source [split [string trim $sources] " "] {
      if {[regexp {^net:(.+)$} $source -> name] && [dict exists $nets $name]} {
        incr own
        break
      }
    }
  }
  close $fh
  if {$total < [drt::detailed_route_num_drvs]} {
    utl::error FLW 990 "eco: $report lists $total markers, the router counted [drt::detailed_route_num_drvs]"
  }
  return [list $own $total]
}

proc wire_figures {block} {
  set nets 0
  set entries 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      incr nets
      incr entries [$wire length]
    }
  }
  return "$nets routed nets, $entries wire entries"
}

read_parasitics $input_odb ${stem}_before
report_mode $mode before

# ----------------------------------------------------------------------------
# Routed database: repair only below the margins
# ----------------------------------------------------------------------------

set hold_margin  $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

if {$routed} {
  lassign [missed_figures $mode $setup_margin $hold_margin] missed figures
  if {!$missed} {
    utl::info FLW 975 "eco $mode: $figures: nothing to repair, database unchanged"
    file copy -force $input_odb $output_odb
    exit
  }
  utl::info FLW 977 "eco $mode: $figures: repair on the routed database, [wire_figures $block]"
}

# ----------------------------------------------------------------------------
# Cells and pins before the repair
# ----------------------------------------------------------------------------

set before {}
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
set nets_before {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set nets_before [$net getName] [lsort $pins]
}

# Slew misses: repair_design judges nets by its own placement estimate,
# which on run 16's routed database found 1 of the 11 pins that extraction
# put over the limit.  The drivers of the nets that the extracted
# parasitics show over a slew limit therefore take the next larger drive
# of their own cell family first, up to three rounds, judged each time with
# the extracted parasitics.
proc drive_strength {name} {
  if {![regexp {^(.+?)x(\d+)(p\d+)?(f?)_(ASAP7_75t_\w+)$} $name -> base whole fraction fast suffix]} {
    return {}
  }
  set strength $whole
  if {$fraction ne ""} {
    set strength "$whole.[string range $fraction 1 end]"
  }
  return [list $base$fast $suffix $strength]
}

proc next_drive {master} {
  set own [drive_strength [$master getName]]
  if {![llength $own]} {
    return NULL
  }
  lassign $own family suffix strength
  set best NULL
  set best_strength 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      set skip 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set skip 1
        }
      }
      set other [drive_strength $name]
      if {$skip || ![llength $other] || [lrange $other 0 1] ne [list $family $suffix]} {
        continue
      }
      set value [lindex $other 2]
      if {$value > $strength && ($best eq "NULL" || $value < $best_strength)} {
        set best $candidate
        set best_strength $value
      }
    }
  }
  return $best
}

proc slew_drivers {block} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      continue
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        dict set drivers [[$driver getInst] getName] [$driver getInst]
      }
    }
  }
  return [dict values $drivers]
}

if {$routed && $mode eq "func"} {
  set upsized 0
  for {set round 0} {$round < 3} {incr round} {
    set drivers [slew_drivers $block]
    if {![llength $drivers]} {
      break
    }
    foreach inst $drivers {
      set larger [next_drive [$inst getMaster]]
      if {$larger ne "NULL"} {
        $inst swapMaster $larger
        incr upsized
      }
    }
  }
  utl::info FLW 987 "eco $mode: $upsized drivers upsized for slew, [llength [slew_drivers $block]] still over a slew limit with extracted parasitics"
}

# On a routed design repair_timing estimates each net that it changes from
# the global router's routes, which, rebuilt from the detailed router's
# guides, need not reach every pin (RSZ-0074).  The detailed wires are
# therefore detached from their nets for the repair, which then estimates
# from placement, and attached again after it to every net that it left
# alone.
set held {}
if {$routed} {
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      dict set held [$net getName] [list $wire [$wire length] [$wire count]]
      $wire detach
    }
  }

  # The kit's filler and decap cells are of class CORE, which
  # remove_fillers leaves in place, so they are removed by name and placed
  # again after
  set fillers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
      odb::dbInst_destroy $inst
      incr fillers
    }
  }
  utl::info FLW 973 "eco $mode: [dict size $held] detailed wires detached, $fillers filler cells removed"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The wire and filler edits above leave the estimator holding invalid nets
# on a database that an earlier session repaired, and the repair then stops
# with EST-0104 (run 19, shift session after a func repair). The extracted
# parasitics are therefore read again after the edits.
if {$routed} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_before.spef
  }
}

global_route -start_incremental

# The hold margin here is the sign-off's own (zero) plus the ECO margin;
# setup keeps the ECO margin too, so that a hold buffer in one mode does
# not take the other mode's setup below it.
if {$mode eq "func"} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)

  # With one corner loaded, repair_timing on a routed database stops with
  # EST-0104 where it has nothing to repair, so it runs only on a miss
  if {[judges setup]} {
    latency_for slow
    if {!$single || [sta::worst_slack_cmd max] < [sta::time_ui_sta $setup_margin]} {
      repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -repair_tns 100
    }
  }
  if {[judges hold]} {
    latency_for fast
    if {!$single || [sta::worst_slack_cmd min] < [sta::time_ui_sta $hold_margin]} {
      repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
        -allow_setup_violations -max_buffer_percent 5
    }
  }
  latency_off
} elseif {[sta::worst_slack_cmd min] < [sta::time_ui_sta $hold_margin]} {
  # Only when hold is under the margin: on a routed database with one
  # corner loaded, repair_timing stops with EST-0104 even where it has
  # nothing to repair.
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -max_buffer_percent 5
}

# ----------------------------------------------------------------------------
# Legalize new and resized cells, find the changed nets
# ----------------------------------------------------------------------------

global_connect
set added 0
set resized 0
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    incr resized
  } else {
    continue
  }
  $inst setPlacementStatus PLACED
  lappend moved $inst
}
# A new cell that abuts an unchanged one can take its pins' access points,
# and the router then stops with DRT-1231 on a net that was not touched
# (run 16 trials); new and resized cells keep a site free on each side.
foreach inst $moved {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 971 "eco $mode: [expr {$added + $resized}] new or resized cells ($added added, $resized resized)"

set reroute {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute [$net getName] $net
      }
    }
  }
}
# Supply nets lose the filler cells' pins until fill is placed again, and
# the detailed router never routes them
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [lsort $pins]} {
    dict set reroute $name $net
  }
}
utl::info FLW 972 "eco $mode: [dict size $reroute] nets to route again"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route of the changed nets, fill and supplies
# ----------------------------------------------------------------------------

if {$routed} {
  set attached 0
  suppress_message ODB 62
  dict for {name item} $held {
    set wire [lindex $item 0]
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $reroute $name]} {
      odb::dbWire_destroy $wire
    } else {
      $wire attach $net
      incr attached
    }
  }
  unsuppress_message ODB 62
  utl::info FLW 984 "eco $mode: $attached detailed wires attached again"

  if {[dict size $reroute] > 0} {
    set route_args {}
    append_env_var route_args dbProcessNode -db_process_node 1
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args OR_K -or_k 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    lappend route_args -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
    lappend route_args -verbose 1 -drc_report_iter_step 5
    if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
      set route_args $::env(DETAILED_ROUTE_ARGS)
    }

    # The router can stop with DRT-1231 (a pin without an access point) on
    # nets that the repair did not touch.  Their wires are then destroyed
    # too and the route is run again.
    for {set attempt 1} {1} {incr attempt} {
      utl::teeStringBegin
      set failed [catch {
        detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt \
          -output_maze $::env(RESULTS_DIR)/${stem}_maze.log {*}$route_args
      } message]
      set route_log [utl::teeStringEnd]
      if {!$failed} {
        break
      }
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
      if {![llength $pins] || $attempt == 3} {
        utl::error FLW 985 "eco $mode: detailed route failed on attempt $attempt ($message)"
      }
      foreach {line pin} $pins {
        set net [[$block findITerm $pin] getNet]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        dict set reroute [$net getName] $net
      }
      utl::warn FLW 986 "eco $mode: [expr {[llength $pins] / 2}] pins without an access point (DRT-1231), their nets routed again"
    }

    # The router, started on a finished database, reports markers that
    # were there before any change (150 to 183 M1 and M2 spacing markers on
    # run 16's database with nothing changed, runs/eco_trial.rst).  Only
    # the markers that touch a net routed again count against the repair.
    set violations [drt::detailed_route_num_drvs]
    if {$violations > 0} {
      lassign [markers_on_nets $::env(REPORTS_DIR)/${stem}_drc.rpt $reroute] own total
      utl::info FLW 988 "eco $mode: $total router markers, $own of them on the [dict size $reroute] nets routed again"
      if {$own > 0} {
        utl::error FLW 978 "eco $mode: $own detailed-route violations on the nets routed again"
      }
    }
  }
  if {![design_is_routed]} {
    utl::error FLW 979 "eco $mode: nets left unrouted"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log

  # Wires of the nets that were not to be routed again
  set kept 0
  set changed 0
  set lost 0
  dict for {name item} $held {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $reroute $name]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      incr lost
    } elseif {[list [$wire length] [$wire count]] eq [lrange $item 1 2]} {
      incr kept
    } else {
      incr changed
    }
  }
  utl::info FLW 980 "eco $mode: other nets' wires: $kept kept, $changed changed by the router, $lost lost"
  if {$lost > 0} {
    utl::error FLW 983 "eco $mode: $lost nets that were not to be routed again lost their wires"
  }

  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

orfs_write_db $output_odb
if {$routed} {
  utl::info FLW 981 "eco $mode: [wire_figures $block] written"
}

read_parasitics $output_odb $stem
report_mode $mode after
if {$routed} {
  lassign [missed_figures $mode 0 0] missed figures
  if {$missed} {
    utl::error FLW 976 "eco $mode: $figures left after the routed repair"
  }
  utl::info FLW 982 "eco $mode: $figures after the routed repair"
}
