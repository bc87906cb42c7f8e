# ============================================================================
# eco.tcl : timing repair in one mode, at global route or after routing
# ============================================================================

# Each session repairs one mode on one database:
#   ULBF_ECO_MODE = func   the flow's constraints (both modes' clocks, test
#                          inputs free): slew and capacitance, setup with
#                          the slow corner's divided-clock latency, hold
#                          with the fast corner's
#   ULBF_ECO_MODE = shift  the shift-mode constraints (scan_clk on every
#                          register through the four clock muxes): hold
# On the global-routed database (make grt-repair) parasitics come from the
# global route.  On the detail-routed one (make eco) they come from
# extraction, and the nets whose pins changed are routed again.  Only new
# and resized cells go through legalization.

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(ULBF_ECO_IN) $::env(ULBF_ECO_SDC)
set mode $::env(ULBF_ECO_MODE)
if {$mode ni {func shift}} {
  utl::error FLW 970 "ULBF_ECO_MODE must be func or shift, not $mode"
}
source [file join [file dirname [info script]] clock_latency.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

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

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extraction reaches the timer only through a SPEF file, read for each
# corner.  The resizer estimates the nets that it creates itself.
proc read_parasitics {name} {
  if {!$::routed} {
    estimate_parasitics -global_routing
    return
  }
  estimate_parasitics -placement
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_mode {mode label} {
  puts "eco $mode $label"
  if {$mode eq "func"} {
    use_source_latency slow
    report_worst_slack -max
    report_tns
    use_source_latency fast
    report_worst_slack -min
    unset_clock_latency -source [get_clocks {clk_trk clk_io}]
  } else {
    report_worst_slack -max
    report_worst_slack -min
    report_tns -min
  }
  report_check_types -max_slew -max_capacitance -violators
}

read_parasitics [file rootname $::env(ULBF_ECO_OUT)]_before
report_mode $mode before

# ----------------------------------------------------------------------------
# Routed database: repair only what is missed
# ----------------------------------------------------------------------------

# On the routed database of run 12 a func session that changed no cell
# still wrote a database with most of its detailed wires gone (4.6 million
# wire entries before, 0.84 million after), which sign-off then read as
# thousands of routing and DRC markers.  The routed repair path is
# therefore not used: a session that finds no negative slack and no slew
# or capacitance miss writes its input unchanged, and any other stops.
if {$routed} {
  if {$mode eq "func"} {
    use_source_latency slow
    set setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    use_source_latency fast
    set hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    unset_clock_latency -source [get_clocks {clk_trk clk_io}]
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set missed [expr {$setup < 0 || $hold < 0 || $electrical > 0}]
  } else {
    set setup n/a
    set electrical n/a
    set hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    set missed [expr {$hold < 0}]
  }
  if {$missed} {
    utl::error FLW 976 "eco $mode: setup $setup ps, hold $hold ps, $electrical slew or capacitance misses need a routed repair, which this flow does not make (run 12)"
  }
  utl::info FLW 975 "eco $mode: setup $setup ps, hold $hold ps, $electrical slew or capacitance misses: nothing to repair, database unchanged"
  file copy -force $::env(RESULTS_DIR)/$::env(ULBF_ECO_IN) $::env(RESULTS_DIR)/$::env(ULBF_ECO_OUT)
  exit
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

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The kit's filler and decap cells are of class CORE, which remove_fillers
# leaves in place, so they are removed by name and placed again after
if {$routed} {
  set fillers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
      odb::dbInst_destroy $inst
      incr fillers
    }
  }
  utl::info FLW 973 "eco $mode: $fillers filler cells removed"
}
global_route -start_incremental

# The hold margin here is the sign-off's own (zero) plus the ECO margin;
# setup keeps the ECO margin too, so that a hold buffer in one mode does
# not take the other mode's setup below it.
set hold_margin  $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

if {$mode eq "func"} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)

  use_source_latency slow
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -repair_tns 100

  use_source_latency fast
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -allow_setup_violations -max_buffer_percent 5
  unset_clock_latency -source [get_clocks {clk_trk clk_io}]
} elseif {[sta::worst_slack_cmd min] < [sta::time_ui_sta $hold_margin]} {
  # Only when hold is missed: on a routed database with one corner loaded,
  # repair_timing stops with EST-0104 even where it has nothing to repair.
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -max_buffer_percent 5
}

# ----------------------------------------------------------------------------
# Legalize new and resized cells, reroute changed nets
# ----------------------------------------------------------------------------

global_connect
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    incr changed
  }
}
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 971 "eco $mode: $changed new or resized cells"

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
set rerouted 0
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::info FLW 972 "eco $mode: $rerouted nets to route again"

global_route -end_incremental
if {$routed} {
  # The detailed router takes the flow's own arguments
  set route_args ""
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  if {$rerouted > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/[file rootname $::env(ULBF_ECO_OUT)]_drc.rpt \
      -verbose 1 {*}$route_args
  }
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

read_parasitics [file rootname $::env(ULBF_ECO_OUT)]
report_mode $mode after
orfs_write_db $::env(RESULTS_DIR)/$::env(ULBF_ECO_OUT)
