# ============================================================================
# clock_check.tcl : insertion delay and skew of the synchronous clocks
# ============================================================================

# ----------------------------------------------------------------------------
# Targets at the slow corner
# ----------------------------------------------------------------------------

set targets      {clk_dfe 350.0 clk_trk 420.0 clk_io 420.0}
set band         0.05
set skew_limit   80.0
set early_branch *u_clock_reset/u_div_*
set worst_shown  10

set failures 0

proc report {item ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS %-18s %s" $item $detail]
  } else {
    puts [format "FAIL %-18s %s" $item $detail]
    incr failures
  }
}

# A figure that cannot be computed fails the whole check
proc input_error {reason} {
  puts [format "FAIL %-18s %s" input $reason]
  puts "clock_check: cannot run"
  exit 1
}

proc required_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    input_error "$name is not set"
  }
  foreach file $::env($name) {
    if {![file exists $file]} {
      input_error "$name names $file, which does not exist"
    }
  }
  return $::env($name)
}

# ----------------------------------------------------------------------------
# Slow corner, database and constraints
# ----------------------------------------------------------------------------

# One corner per session: with both loaded, a divided clock's source
# latency through the divider takes its early side from the fast corner.
foreach library [required_file ULBF_LIBERTY] {
  read_liberty $library
}
read_db [required_file ULBF_ODB]

# The flow's own constraint files set propagated clocks only on a built tree
set ::clock_tree_built 1
read_sdc [required_file ULBF_SDC]
set_propagated_clock [all_clocks]

if {[info exists ::env(ULBF_CASE)] && $::env(ULBF_CASE) ne ""} {
  puts "case: $::env(ULBF_CASE)"
  source $::env(ULBF_CASE)
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc detail_routed {block} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Extracted parasitics reach the timer through a SPEF file, as in the
# flow's final report
if {[info exists ::env(ULBF_SPEF)] && $::env(ULBF_SPEF) ne ""} {
  read_spef [required_file ULBF_SPEF]
  set parasitics "SPEF $::env(ULBF_SPEF)"
} elseif {[detail_routed $block]} {
  set rules [required_file RCX_RULES]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  close [file tempfile spef clock_check.spef]
  write_spef $spef
  if {[file size $spef] == 0} {
    input_error "extraction found no signal wire in $::env(ULBF_ODB)"
  }
  read_spef $spef
  file delete $spef
  set parasitics "extraction with [file tail $rules]"
} elseif {[grt::have_routes]} {
  source [required_file ULBF_LAYER_RC]
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  input_error "no SPEF, no detailed route and no global route in $::env(ULBF_ODB)"
}
puts "database $::env(ULBF_ODB)"
puts "parasitics from $parasitics"

# ----------------------------------------------------------------------------
# Arrival at every register clock pin
# ----------------------------------------------------------------------------

# The arrival of a clock's rising edge, midway between its early and late
# arrival under the derates, in ps from the clk_dfe pin.  The clock is read
# from each path's tag, because with test_mode free scan_clk reaches the
# same pins.  Macros and the clock-generation registers are kept apart from
# the data registers.
proc register_arrivals {clock} {
  global early_branch
  set edge_time [[sta::find_clock $clock] time rise]
  set result [dict create data {} generation {} macro {}]
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set vertex [lindex [$pin vertices] 0]
    set early ""
    set late  ""
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name]
            || $name ne $clock} {
          continue
        }
        set time [expr {[$path arrival] - $edge_time}]
        if {$side eq "min" && ($early eq "" || $time < $early)} {
          set early $time
        } elseif {$side eq "max" && ($late eq "" || $time > $late)} {
          set late $time
        }
      }
      $paths finish
    }
    if {$early eq "" || $late eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      set kind macro
    } elseif {[string match $early_branch $name]} {
      set kind generation
    } else {
      set kind data
    }
    dict set result $kind $name [expr {0.5e12 * ($early + $late)}]
  }
  return $result
}

sta::worst_slack_cmd max
set arrivals [dict create]
foreach {clock target} $targets {
  dict set arrivals $clock [register_arrivals $clock]
}

# ----------------------------------------------------------------------------
# Insertion delay and skew per clock
# ----------------------------------------------------------------------------

# The insertion delay is the mean over the data registers.  The skew of a
# domain is taken over its data registers and its macro clock pins together.
puts ""
puts [format "%-8s %9s %9s %9s %15s %9s %9s %9s" clock registers "mean" target "band" \
  "min" "max" skew]
set domain_figures {}
foreach {clock target} $targets {
  set registers [lsort -real -stride 2 -index 1 [dict get $arrivals $clock data]]
  if {![llength $registers]} {
    input_error "no data register is clocked by $clock"
  }
  set times [dict values $registers]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low  [expr {$target * (1.0 - $band)}]
  set high [expr {$target * (1.0 + $band)}]
  set skew [expr {[lindex $times end] - [lindex $times 0]}]
  puts [format "%-8s %9d %9.1f %9.1f %7.1f-%-7.1f %9.1f %9.1f %9.1f" $clock [llength $times] \
    $mean $target $low $high [lindex $times 0] [lindex $times end] $skew]
  lappend domain_figures $clock $mean $low $high
}

puts ""
puts [format "%-8s %9s %9s %9s %9s %9s %9s %9s" clock macros "macro min" "macro max" registers \
  "all min" "all max" skew]
set macro_figures {}
set extremes      {}
foreach {clock target} $targets {
  set registers [dict get $arrivals $clock data]
  set macros    [dict get $arrivals $clock macro]
  set macro_times [lsort -real [dict values $macros]]
  set members [lsort -real -stride 2 -index 1 [dict merge $registers $macros]]
  set times   [dict values $members]
  set skew    [expr {[lindex $times end] - [lindex $times 0]}]
  if {[llength $macro_times]} {
    set macro_range [format "%9.1f %9.1f" [lindex $macro_times 0] [lindex $macro_times end]]
  } else {
    set macro_range [format "%9s %9s" - -]
  }
  puts [format "%-8s %9d %s %9d %9.1f %9.1f %9.1f" $clock [llength $macro_times] $macro_range \
    [dict size $registers] [lindex $times 0] [lindex $times end] $skew]
  lappend macro_figures $clock [dict size $registers] [llength $macro_times] $skew
  lappend extremes $clock [lindex $members 0] [lindex $members end-1]
}
foreach {clock earliest latest} $extremes {
  puts [format "  %-8s earliest %s, latest %s" $clock $earliest $latest]
}

puts ""
puts "macro clock pins, latest first"
foreach {clock target} $targets {
  set macros [lsort -real -decreasing -stride 2 -index 1 [dict get $arrivals $clock macro]]
  foreach {name time} $macros {
    puts [format "  %-8s %-64s %7.1f ps" $clock $name $time]
  }
}

puts ""
puts "clock-generation registers, kept out of the figures above"
foreach {clock target} $targets {
  dict for {name time} [dict get $arrivals $clock generation] {
    puts [format "  %-8s %-40s %7.1f ps" $clock $name $time]
  }
}

# ----------------------------------------------------------------------------
# Skew at crossing registers
# ----------------------------------------------------------------------------

# Every launch register of the one clock in the fan-in of each timed
# endpoint of the other gives one pair, and each pair's skew is its launch
# arrival less its capture arrival.
proc all_registers_of {clock} {
  global arrivals
  set clock_arrivals [dict get $arrivals $clock]
  return [dict merge [dict get $clock_arrivals data] [dict get $clock_arrivals generation]]
}

# Ports give an empty name
proc register_name {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  return [expr {$inst eq "NULL" ? "" : [$inst getName]}]
}

puts ""
puts [format "%-16s %9s %9s %9s %9s" crossing pairs "min" "max" "over"]
set pairs {}
foreach launch {clk_dfe clk_trk clk_io} {
  set launch_times [all_registers_of $launch]
  foreach capture {clk_dfe clk_trk clk_io} {
    if {$capture eq $launch} {
      continue
    }
    set capture_times [all_registers_of $capture]
    set seen  [dict create]
    set skews {}
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                    -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      set capture_name [register_name $endpoint]
      if {![dict exists $capture_times $capture_name]} {
        continue
      }
      foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
        set launch_name [register_name $start]
        if {![dict exists $launch_times $launch_name] || [dict exists $seen $launch_name,$capture_name]} {
          continue
        }
        dict set seen $launch_name,$capture_name 1
        set skew [expr {[dict get $launch_times $launch_name] - [dict get $capture_times $capture_name]}]
        lappend skews $skew
        lappend pairs [list [expr {abs($skew)}] $skew $launch $launch_name $capture $capture_name]
      }
    }
    if {![llength $skews]} {
      puts [format "%-16s %9d %9s %9s %9s" "$launch>$capture" 0 - - -]
      continue
    }
    set over 0
    foreach skew $skews {
      if {abs($skew) > $skew_limit} {
        incr over
      }
    }
    puts [format "%-16s %9d %9.1f %9.1f %9d" "$launch>$capture" [llength $skews] \
      [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] $over]
  }
}
if {![llength $pairs]} {
  input_error "no timed path between clk_dfe, clk_trk and clk_io"
}

set ranked [lsort -real -decreasing -index 0 $pairs]
puts ""
puts "worst crossing pairs (launch arrival less capture arrival)"
foreach pair [lrange $ranked 0 [expr {$worst_shown - 1}]] {
  lassign $pair magnitude skew launch launch_name capture capture_name
  puts [format "  %7.1f ps  %-7s %s" $skew $launch $launch_name]
  puts [format "  %10s  %-7s %s" "" $capture $capture_name]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
foreach {clock mean low high} $domain_figures {
  report insertion_$clock [expr {$mean >= $low && $mean <= $high}] \
    [format "mean %.1f ps, band %.1f to %.1f ps" $mean $low $high]
}
foreach {clock registers macros skew} $macro_figures {
  report skew_$clock [expr {$skew <= $skew_limit}] \
    [format "%.1f ps over %d data registers and %d macro clock pins, limit %.0f ps" \
      $skew $registers $macros $skew_limit]
}

# A macro whose clock pin has no arrival would drop out of its domain's skew
set macro_count 0
set unclocked   {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  set found 0
  foreach {clock target} $targets {
    if {[dict exists $arrivals $clock macro $name]} {
      set found 1
    }
  }
  if {!$found} {
    lappend unclocked $name
  }
}
report macro_clock_pins [expr {![llength $unclocked]}] \
  [string trim [format "%d macros, %d without an arrival of clk_dfe, clk_trk or clk_io %s" \
    $macro_count [llength $unclocked] [lrange $unclocked 0 2]]]

set worst [lindex $ranked 0 1]
report crossing_skew [expr {abs($worst) <= $skew_limit}] \
  [format "worst %.1f ps over %d register pairs, limit %.0f ps" $worst [llength $pairs] $skew_limit]

if {$failures} {
  puts "clock_check: $failures checks failed"
  exit 1
}
puts "clock_check: all checks passed"
