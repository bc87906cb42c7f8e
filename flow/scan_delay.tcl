# ============================================================================
# scan_delay.tcl : scan-clock delay cells matched to the divider path
# ============================================================================

# In func, the clk_trk and clk_io trees start behind the clk_dfe mux by the
# early branch, the divider register's clock-to-output and their own mux.
# In shift, scan_clk reaches them through the delay cells of the clock unit
# instead, and the clk_dfe tree through the clk_dfe mux.  The first routed
# run had the RTL's two HB4xp67 cells there, about 80 ps more than the
# divider path at the slow corner, and shift-mode hold between the trees
# failed by up to 68 ps where func hold passed.  This step gives the two
# cells the masters whose delay comes closest to the divider path at both
# corners, with the loads of the built tree, so that shift hold between the
# trees is about what func hold is on the same paths.
#
# Offsets are read at the clock muxes' outputs, the roots of the trees:
#   func  = clk_trk (or clk_io) at its mux output - clk_dfe at its mux output
#   shift = scan_clk at the same two pins
# at the slow corner (late arrival) and the fast corner (early arrival).
# The divided clocks are defined on their mux outputs, which stops scan_clk
# there in the flow's constraints, so scan_clk is read at the mux's scan
# input and the arc to the output is added.

if {[info commands ::clock_arrival::edges] eq ""} {
  source /opt/signoff/sdc.tcl
}

# The masters tried for each of the two cells, weakest delay last
set ::scan_delay_masters {
  HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_SL
  HB3xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_SL
  HB2xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_SL
  HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_SL
  BUFx2_ASAP7_75t_R   BUFx2_ASAP7_75t_L   BUFx2_ASAP7_75t_SL
}

proc scan_delay_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "*g_scan_delay*u_delay" [$inst getName]]} {
      lappend cells $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells]
}

proc scan_mux_pin {tree pin} {
  set pins [get_pins -quiet -hierarchical */u_mux_${tree}/u_cell/$pin]
  if {![llength $pins]} {
    set pins [get_pins -quiet -hierarchical *u_mux_${tree}*u_cell/$pin]
  }
  if {[llength $pins] != 1} {
    utl::error FLW 960 "no single pin $pin of the $tree clock mux"
  }
  return [lindex $pins 0]
}

proc scan_mux_output {tree} {
  return [scan_mux_pin $tree Y]
}

# Rising delay in ps of the scan input's arc to the mux output, at the
# slow corner's late or the fast corner's early delay.  The AO22 has one
# edge for each state of its other inputs; the latest (slow) or earliest
# (fast) of them is taken.
proc scan_mux_arc {tree corner} {
  set edges [get_timing_edges -from [scan_mux_pin $tree B1] -to [scan_mux_pin $tree Y]]
  if {![llength $edges]} {
    utl::error FLW 965 "no arc from B1 to Y in the $tree clock mux"
  }
  set property [expr {$corner eq "slow" ? "delay_max_rise" : "delay_min_rise"}]
  set values {}
  foreach edge $edges {
    set value [get_property $edge $property]
    if {![string is double -strict $value]} {
      utl::error FLW 966 "no $property on the $tree clock mux's scan arc ($value)"
    }
    lappend values $value
  }
  return [expr {$corner eq "slow" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

# Arrival in ps of a clock at a pin: late at the slow corner, early at the
# fast one, rising edge
proc scan_clock_arrival {pin clock corner} {
  set side [expr {$corner eq "slow" ? "max" : "min"}]
  set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
  set key [list $clock $corner rise]
  if {![dict exists $times $key]} {
    utl::error FLW 961 "$clock does not reach [get_full_name $pin] at the $corner corner"
  }
  return [expr {1e12 * [dict get $times $key]}]
}

# {corner {func shift}} offsets of the divided trees' roots behind clk_dfe's
proc scan_delay_offsets {} {
  sta::worst_slack_cmd max
  set dfe [scan_mux_output dfe]
  set result {}
  foreach corner {slow fast} {
    set func  0.0
    set shift 0.0
    foreach {tree clock} {trk clk_trk io clk_io} {
      set root [scan_mux_output $tree]
      set func  [expr {$func + [scan_clock_arrival $root $clock $corner]
                       - [scan_clock_arrival $dfe clk_dfe $corner]}]
      set shift [expr {$shift + [scan_clock_arrival [scan_mux_pin $tree B1] scan_clk $corner]
                       + [scan_mux_arc $tree $corner]
                       - [scan_clock_arrival $dfe scan_clk $corner]}]
    }
    dict set result $corner [list [expr {$func / 2}] [expr {$shift / 2}]]
  }
  return $result
}

# Worst difference, shift less func, over both corners
proc scan_delay_cost {offsets} {
  set worst 0.0
  dict for {corner pair} $offsets {
    lassign $pair func shift
    if {abs($shift - $func) > abs($worst)} {
      set worst [expr {$shift - $func}]
    }
  }
  return $worst
}

proc scan_delay_swap {inst name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 962 "no cell $name"
  }
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $keep
}

# Each master is first tried on both cells at once.  A full timing update
# takes about half a minute at this size, so a mixed pair's shift offset
# is taken as the mean of its two masters' own, the pair with the smallest
# worst difference is chosen, and it is timed once more for the record.
proc match_scan_delay {} {
  set cells [scan_delay_cells]
  if {[llength $cells] != 2} {
    utl::error FLW 963 "expected two scan delay cells, found [llength $cells]"
  }
  lassign $cells first second

  # A source latency set on the divided clocks for one corner's repair
  # would stand in for the propagated one at both corners, so it is lifted
  # while the offsets are read and set again for the slow corner after.
  unset_clock_latency -source [get_clocks {clk_trk clk_io}]

  set start [list [[$first getMaster] getName] [[$second getMaster] getName]]
  set before [scan_delay_offsets]

  set single [dict create]
  foreach name $::scan_delay_masters {
    scan_delay_swap $first  $name
    scan_delay_swap $second $name
    dict set single $name [scan_delay_offsets]
  }

  set best ""
  set best_cost 0.0
  set count [llength $::scan_delay_masters]
  for {set i 0} {$i < $count} {incr i} {
    for {set j $i} {$j < $count} {incr j} {
      set a [dict get $single [lindex $::scan_delay_masters $i]]
      set b [dict get $single [lindex $::scan_delay_masters $j]]
      set model {}
      foreach corner {slow fast} {
        lassign [dict get $a $corner] func shift_a
        lassign [dict get $b $corner] func_b shift_b
        dict set model $corner [list $func [expr {($shift_a + $shift_b) / 2}]]
      }
      set cost [scan_delay_cost $model]
      if {$best eq "" || abs($cost) < abs($best_cost)} {
        set best_cost $cost
        set best [list [lindex $::scan_delay_masters $i] [lindex $::scan_delay_masters $j]]
      }
    }
  }

  scan_delay_swap $first  [lindex $best 0]
  scan_delay_swap $second [lindex $best 1]
  set after [scan_delay_offsets]
  foreach corner {slow fast} {
    lassign [dict get $before $corner] func shift_before
    lassign [dict get $after $corner] func_after shift_after
    utl::info FLW 964 [format "%s corner: divided roots behind clk_dfe's by %.1f ps in func, %.1f ps in shift with %s, %.1f ps with %s" \
      $corner $func_after $shift_before [join $start " + "] $shift_after [join $best " + "]]
  }
  use_source_latency slow
  return $best
}
