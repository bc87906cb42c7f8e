# ============================================================================
# post_cts.tcl : held sinks on the tree, root drivers, delays and repair
# ============================================================================

set block [ord::get_db_block]
set clock_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]

proc is_register {master} {
  return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL"
                && [$master findMTerm GCLK] eq "NULL"}]
}

proc is_clock_buffer {master} {
  return [expr {[regexp {^(BUF|INV)} [$master getName]] && [llength [$master getMTerms]] <= 4}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new clock buffer between a net and the given loads
proc insert_clock_buffer {block master net loads name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set driven [odb::dbNet_create $block "${name}_net"]
  $driven setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $driven
  return $inst
}

# Buffers of a tree that drive register clock pins, above any clock gate
proc leaf_buffers {root} {
  set leaves  {}
  set pending [list $root]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[is_register $master]} {
        set leaf 1
      } elseif {[is_clock_buffer $master]} {
        set next [output_net [$iterm getInst]]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
    if {$leaf && [net_driver $net] ne "NULL" && [is_clock_buffer [[net_driver $net] getMaster]]} {
      lappend leaves [net_driver $net]
    }
  }
  return $leaves
}

# ----------------------------------------------------------------------------
# Leaf buffers beside their registers
# ----------------------------------------------------------------------------

# Where a leaf's place falls inside a macro, the legalizer puts the buffer
# on the far side of it, up to 30 um from its registers, and those leaves
# came 80 ps later than the rest of clk_trk.  A leaf more than 10 um from
# the middle of its registers is moved there.
set moved 0
foreach inst [$block getInsts] {
  if {![string match "clkbuf_leaf_*" [$inst getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[output_net $inst] getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} {
    continue
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  lassign [$inst getLocation] lx ly
  if {abs($lx - $x) + abs($ly - $y) > 10 * [[ord::get_db_tech] getDbUnitsPerMicron]} {
    $inst setLocation $x $y
    incr moved
  }
}
utl::info FLW 953 "$moved leaf buffers moved beside their registers"

# ----------------------------------------------------------------------------
# Held sinks back on the tree
# ----------------------------------------------------------------------------

# The clock-generation registers go on the clk_dfe mux output itself, the
# early branch, and the scan delay cell back on the scan_clk port net.
#
# A macro clock pin loads 25 fF, as much as 40 register clock pins, so each
# macro gets a buffer of its own beside the pin.  The buffer is fed from the
# input of the register leaf buffer nearest the pin, so the macro is
# clocked with the registers around it.
set hung 0
foreach item $::cts_detached {
  lassign $item name pin root_name
  set inst  [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set root  [$block findNet $root_name]
  if {![[$inst getMaster] isBlock]} {
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $root
    $inst setDoNotTouch $keep
    incr hung
    continue
  }

  lassign [iterm_center $iterm] x y
  set nearest ""
  set nearest_distance 0
  foreach leaf [leaf_buffers $root] {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 950 "no register leaf under $root_name for $name"
  }

  set box [$inst getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set bx [expr {[$box xMin] - [$clock_buffer getWidth] - 500}]
  } else {
    set bx [expr {[$box xMax] + 500}]
  }
  set tap [[$nearest findITerm A] getNet]
  $iterm connect $tap
  insert_clock_buffer $block $clock_buffer $tap [list $iterm] "macro_clock_buffer_$hung" $bx $y
  incr hung
}
utl::info FLW 951 "$hung held clock pins back on the tree"

# ----------------------------------------------------------------------------
# Root drivers
# ----------------------------------------------------------------------------

# Each clock mux drives one strong buffer beside it, and that buffer drives
# the wire to the tree.  Only the early branch stays on the clk_dfe mux.
# The names leave out the mux's name, which the constraints match.
set roots 0
foreach inst [$block getInsts] {
  if {![string match "*/u_mux_*/u_cell" [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"
        && ![string match $::env(EARLY_BRANCH_CELLS) [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  lassign [$inst getLocation] x y
  set tree [string range [lindex [split [$inst getName] /] end-1] 6 end]
  insert_clock_buffer $block $clock_buffer $net $loads "clock_root_$tree" $x [expr {$y + [[$inst getMaster] getHeight]}]
  incr roots
}
utl::info FLW 952 "$roots root drivers after the clock muxes"

detailed_placement

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------

# Port budgets now count from each clock's mean arrival at its registers
set ::clock_tree_built 1
source $::env(ULBF_SDC)
source [file join [file dirname [info script]] clock_latency.tcl]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Insertion delay by root delay
# ----------------------------------------------------------------------------

proc mean_latency {clock} {
  sta::worst_slack_cmd max
  set sum   0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [string match $::env(EARLY_BRANCH_CELLS) [$inst getName]]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set key    [list $clock slow rise]
    set early  [::clock_arrival::edges $vertex rise min]
    set late   [::clock_arrival::edges $vertex rise max]
    if {[dict exists $early $key] && [dict exists $late $key]} {
      set sum [expr {$sum + ([dict get $early $key] + [dict get $late $key]) / 2}]
      incr count
    }
  }
  return [expr {$count ? 1e12 * $sum / $count : 0.0}]
}

use_source_latency slow
set delay_cell [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]

# Balance within each tree comes first, so that the root delays count it.
# The tree builder stops its H-tree at 15 sinks a region, so some of its
# buffers drive a star of up to 26 leaves (97 fF).  In run 10 such a star
# had a 62 ps output slew at the slow corner, each of its leaves took
# 82 ps instead of about 35, and those registers came 60 ps after the rest
# of clk_trk; upsizing the star and its leaves had only added input load.
# A star is therefore split: its leaves are sorted by position and taken
# in groups of at most CLOCK_STAR_FANOUT, and each group after the first
# gets a copy of the star buffer, fed from the star's own input and placed
# at the group's centre, so that the number of levels stays the same.
# Some gated registers hang straight on a buffer near the clock gate and
# came 70 ps early; each group of registers on one clock net that is more
# than CLOCK_EARLY_GROUP early gets buffers of its own in front of it, and
# each one more than CLOCK_LATE_GROUP late gets the largest leaf driver.
set largest [[ord::get_db] findMaster [lindex $::env(CLOCK_ROOT_SIZES) end]]
set upsized 0
set copies  0
set stars {}
foreach inst [$block getInsts] {
  if {[string match "clkbuf_*" [$inst getName]] && ![string match "clkbuf_leaf_*" [$inst getName]]
      && [llength [[output_net $inst] getITerms]] > $::env(CLOCK_STAR_FANOUT) + 1} {
    lappend stars $inst
  }
}
foreach star $stars {
  set loads {}
  foreach iterm [[output_net $star] getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  set groups [expr {int(ceil([llength $loads] / double($::env(CLOCK_STAR_FANOUT))))}]
  set size   [expr {int(ceil([llength $loads] / double($groups)))}]
  # Order along the star's longer side, so that each group is compact
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                  >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set input [[$star findITerm A] getNet]
  for {set g 1} {$g < $groups} {incr g} {
    set group [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
    if {![llength $group]} {
      continue
    }
    set cx [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    insert_clock_buffer $block [$star getMaster] $input [lmap load $group {lindex $load 2}] \
      "clock_star_$copies" $cx $cy
    incr copies
  }
}
utl::info FLW 959 "[llength $stars] star buffers split with $copies copies"
estimate_parasitics -placement

proc register_groups {clock} {
  sta::worst_slack_cmd max
  set groups [dict create]
  set key [list $clock slow rise]
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [string match $::env(EARLY_BRANCH_CELLS) [$inst getName]]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set early  [::clock_arrival::edges $vertex rise min]
    set late   [::clock_arrival::edges $vertex rise max]
    if {[dict exists $early $key] && [dict exists $late $key]} {
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      dict lappend groups [[$iterm getNet] getName] \
        [list $iterm [expr {1e12 * ([dict get $early $key] + [dict get $late $key]) / 2}]]
    }
  }
  return $groups
}

# Returns the count of late drivers upsized and of balance buffers added;
# the buffers are numbered from $first.
proc balance_groups {block largest delay_cell late_too first} {
  set upsized  0
  set balanced $first
  foreach {clock target} $::env(CLOCK_LATENCY_TARGETS) {
    set mean [mean_latency $clock]
    dict for {net members} [register_groups $clock] {
      set times [lmap member $members {lindex $member 1}]
      set group_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      if {$group_mean - $mean > $::env(CLOCK_LATE_GROUP)} {
        set driver [net_driver [$block findNet $net]]
        if {$late_too && $driver ne "NULL" && [is_clock_buffer [$driver getMaster]]} {
          $driver swapMaster $largest
          incr upsized
        }
        continue
      }
      set count [expr {int(round(($mean - $group_mean) / $::env(CLOCK_DELAY_STEP)))}]
      if {$mean - $group_mean <= $::env(CLOCK_EARLY_GROUP) || $count < 1} {
        continue
      }
      set loads [lmap member $members {lindex $member 0}]
      lassign [[[lindex $loads 0] getInst] getLocation] x y
      for {set i 0} {$i < $count} {incr i} {
        set source [[lindex $loads 0] getNet]
        insert_clock_buffer $block $delay_cell $source $loads "clock_balance_$balanced" $x $y
        incr balanced
      }
    }
  }
  return [list $upsized [expr {$balanced - $first}]]
}
lassign [balance_groups $block $largest $delay_cell 1 0] upsized balanced
utl::info FLW 956 "$upsized late leaf drivers upsized, $balanced balance buffers"

# ----------------------------------------------------------------------------
# Leaves across a macro
# ----------------------------------------------------------------------------

# In run 16 the leaf clknet_leaf_102_trk_clock_regs had 30 registers on
# both sides of the column of two SRAM macros of g_beam[3].u_weight_bank,
# its driver on the west side.  The estimate here, which runs straight
# over the macro, read under 55 ps of slew at the slow corner; the routed
# net read 79.5 ps at TT against the limit of 60 ps.  A leaf buffer whose
# registers lie on both sides of a macro (in x or in y, the macro within
# their span on the other axis) therefore keeps those on its own side, and
# the others move to a copy of it placed at their centre, fed from its
# own input, so that the number of levels stays the same.
proc macro_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc far_side {driver loads boxes} {
  lassign [$driver getLocation] dx dy
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach {axis lo hi olo ohi d} [list 0 $x0 $x1 $y0 $y1 $dx 1 $y0 $y1 $x0 $x1 $dy] {
      set other [expr {1 - $axis}]
      set below {}
      set above {}
      foreach load $loads {
        set v [lindex $load $axis]
        if {$v < $lo} {
          lappend below $load
        } elseif {$v > $hi} {
          lappend above $load
        }
      }
      if {![llength $below] || ![llength $above]} {
        continue
      }
      # The macro must lie within the loads' span on the other axis
      set span [lmap load $loads {lindex $load $other}]
      if {$ohi < [tcl::mathfunc::min {*}$span] || $olo > [tcl::mathfunc::max {*}$span]} {
        continue
      }
      return [expr {$d < $lo ? $above : $below}]
    }
  }
  return {}
}

set boxes    [macro_boxes $block]
set straddle 0
foreach inst [$block getInsts] {
  if {![string match "clkbuf_leaf_*" [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[output_net $inst] getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lassign [iterm_center $iterm] x y
      lappend loads [list $x $y $iterm]
    }
  }
  set far [far_side $inst $loads $boxes]
  if {![llength $far] || [llength $far] == [llength $loads]} {
    continue
  }
  set cx [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 0}]] / double([llength $far]))}]
  set cy [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far]))}]
  insert_clock_buffer $block [$inst getMaster] [[$inst findITerm A] getNet] \
    [lmap load $far {lindex $load 2}] "clock_across_$straddle" $cx $cy
  incr straddle
}
utl::info FLW 949 "$straddle leaf buffers split across a macro"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# The specification's clock slew limit is 60 ps at TT.  The first routed
# run read 62.3 ps at one register clock pin.  Any clock buffer whose
# loads see more than CLOCK_SLEW_SLOW at the slow corner here takes the
# largest size, and if it has that already, the western half of its loads
# moves to a second buffer of that size beside them; up to three rounds.
proc clock_pin_slew {pin} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

proc slow_clock_drivers {limit} {
  sta::worst_slack_cmd max
  set drivers [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set slew [clock_pin_slew $pin]
    if {$slew > $limit} {
      set inst  [sta::sta_to_db_inst [$pin instance]]
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set driver [net_driver [$iterm getNet]]
      if {$driver ne "NULL" && [is_clock_buffer [$driver getMaster]]} {
        dict set drivers [$driver getName] $driver
      }
    }
  }
  return [dict values $drivers]
}

set limit $::env(CLOCK_SLEW_SLOW)
set resized 0
set split   0
for {set round 0} {$round < 3} {incr round} {
  set drivers [slow_clock_drivers $limit]
  if {![llength $drivers]} {
    break
  }
  foreach driver $drivers {
    if {[$driver getMaster] ne $largest} {
      $driver swapMaster $largest
      incr resized
      continue
    }
    set net   [output_net $driver]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $iterm]
      }
    }
    set loads [lmap load [lsort -integer -index 0 $loads] {lindex $load 1}]
    set half [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
    if {[llength $half]} {
      lassign [[[lindex $half 0] getInst] getLocation] x y
      insert_clock_buffer $block $largest [[$driver findITerm A] getNet] $half "clock_split_$split" $x $y
      incr split
    }
  }
  estimate_parasitics -placement
}
estimate_parasitics -placement
set left [llength [slow_clock_drivers $limit]]
utl::info FLW 958 "$resized clock drivers upsized and $split split for slew, $left still over [format %.0f $::env(CLOCK_SLEW_SLOW)] ps at the slow corner"

# A split for slew can leave a register or two on a buffer high in the
# tree: in run 16 two such registers of clk_trk came 31 and 29 ps before
# the tree's mean and set its skew (87.7 ps against 80).  Early groups are
# therefore balanced again; late ones were upsized above.
lassign [balance_groups $block $largest $delay_cell 0 $balanced] - rebalanced
estimate_parasitics -placement
utl::info FLW 948 "$rebalanced balance buffers after the slew repair"

# ----------------------------------------------------------------------------
# Late leaves for clk_dfe's crossing registers
# ----------------------------------------------------------------------------

# The divided clocks' mean lies about 50 ps after clk_dfe's, so a crossing
# pair of a clk_dfe register on an early leaf and a divided register on a
# late one exceeds the 80 ps skew limit (run 18: -92.5 ps, clk_dfe
# configuration registers into a late branch of the tracker). The clk_dfe
# registers of every crossing with clk_trk or clk_io, launch or capture,
# therefore take leaves CLOCK_CROSSING_LATE ps after clk_dfe's mean. On each
# clock net, those that come earlier get delay buffers of their own, as
# early groups do; the root delay below then moves the whole tree.
proc crossing_registers {clock others} {
  set names [dict create]
  foreach other $others {
    foreach {from to} [list $clock $other $other $clock] {
      foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set endpoint [get_property $path endpoint]
        set pins [expr {$to eq $clock ? [list $endpoint]
                        : [get_fanin -to $endpoint -startpoints_only -flat]}]
        foreach pin $pins {
          set cell [get_cells -quiet -of_objects $pin]
          if {$cell ne ""} {
            dict set names [[sta::sta_to_db_inst $cell] getName] 1
          }
        }
      }
    }
  }
  return $names
}

sta::worst_slack_cmd max
set crossing [crossing_registers clk_dfe {clk_trk clk_io}]
set aim      [expr {[mean_latency clk_dfe] + $::env(CLOCK_CROSSING_LATE)}]
set delayed  0
for {set round 0} {$round < 4} {incr round} {
  set added 0
  dict for {net members} [register_groups clk_dfe] {
    set loads {}
    set times {}
    foreach member $members {
      lassign $member iterm arrival
      if {[dict exists $crossing [[$iterm getInst] getName]]} {
        lappend loads $iterm
        lappend times $arrival
      }
    }
    if {![llength $loads]
        || $aim - [tcl::mathop::+ {*}$times] / [llength $times] < $::env(CLOCK_DELAY_STEP) / 2.0} {
      continue
    }
    # A copy of the leaf driver takes the registers, so their slew stays
    set driver [net_driver [$block findNet $net]]
    set master [expr {$driver ne "NULL" && [is_clock_buffer [$driver getMaster]]
                      ? [$driver getMaster] : $largest}]
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    insert_clock_buffer $block $master [$block findNet $net] $loads "clock_crossing_$delayed" $x $y
    incr delayed
    incr added
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}
utl::info FLW 939 [format "%d delay buffers for clk_dfe's crossing registers in %d rounds, aim %.1f ps" \
  $delayed $round $aim]

# Small buffers are added one at a time between a mux and its root driver
# while a whole step still fits under the clock's target

# The root of each clock's tree is named after its mux: clk_dfe's is
# clock_root_dfe, pclk's clock_root_pclk.
proc tree_name {clock} {
  return [regsub {^clk_} $clock {}]
}

foreach {clock target} $::env(CLOCK_LATENCY_TARGETS) {
  set tree  [tree_name $clock]
  set root  [$block findInst "clock_root_$tree"]
  if {$root eq "NULL"} {
    utl::error FLW 957 "no root driver clock_root_$tree for $clock"
  }
  set mean  [mean_latency $clock]
  set step  15.0
  set added 0
  while {$target - $mean > $step && $step > 0 && $added < 40} {
    set input [$root findITerm A]
    lassign [$root getLocation] x y
    insert_clock_buffer $block $delay_cell [$input getNet] [list $input] \
      "clock_delay_${tree}_$added" $x $y
    incr added
    estimate_parasitics -placement
    set later [mean_latency $clock]
    set step  [expr {$later - $mean}]
    set mean  $later
  }

  # The root driver's size sets the last few ps
  set best_master [$root getMaster]
  set best_mean   $mean
  foreach name $::env(CLOCK_ROOT_SIZES) {
    $root swapMaster [[ord::get_db] findMaster $name]
    set trial [mean_latency $clock]
    if {abs($trial - $target) < abs($best_mean - $target)} {
      set best_master [$root getMaster]
      set best_mean   $trial
    }
  }
  $root swapMaster $best_master
  set mean $best_mean

  utl::info FLW 954 [format "%s: %d root delay buffers, root %s, mean insertion %.1f ps (target %.0f)" \
    $clock $added [$best_master getName] $mean $target]
}

# ----------------------------------------------------------------------------
# Scan-clock delay cells
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_delay.tcl]
match_scan_delay

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup repair at the slow corner's latencies
# ----------------------------------------------------------------------------

repair_timing_helper -setup

# ----------------------------------------------------------------------------
# Hold from the early branch
# ----------------------------------------------------------------------------

# Paths from the clock-generation registers to ordinary leaves start about
# 200 ps early.  The resizer will not buffer them (their launch nets carry
# the divided clocks), so one buffer goes in front of each failing register
# input, then as many as that buffer's gain asks for, and they are kept out
# of later repairs.  Buffers on the branch nearer the divider would also
# delay the divider's own feedback.  HB4 delay cells were tried first, and
# the 18 of them on three paths, about 115 ps each at the slow corner, cost
# the other inputs of those registers 65 ps of setup.
use_source_latency fast
set hold_cell [[ord::get_db] findMaster $::env(EARLY_HOLD_CELL)]

# Register inputs reached from the early registers through logic, not
# through the clock muxes
proc early_endpoints {block} {
  set pins    {}
  set pending {}
  foreach inst [$block getInsts] {
    if {[string match $::env(EARLY_BRANCH_CELLS) [$inst getName]]} {
      lappend pending [[$inst findITerm QN] getNet]
    }
  }
  set seen [dict create]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || [dict exists $seen [$inst getName]/[[$iterm getMTerm] getName]]} {
        continue
      }
      dict set seen [$inst getName]/[[$iterm getMTerm] getName] 1
      set master [$inst getMaster]
      if {[string match "*/u_mux_*/u_cell" [$inst getName]] || [$master isBlock]} {
        continue
      }
      if {[$master findMTerm CLK] ne "NULL"} {
        if {![string match $::env(EARLY_BRANCH_CELLS) [$inst getName]]} {
          lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
        continue
      }
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend pending $next
      }
    }
  }
  return $pins
}

set endpoints  [early_endpoints $block]
set inserted   0
set hold_cells {}
set gain       [dict create]
set last       [dict create]
for {set round 0} {$round < 8} {incr round} {
  set paths [find_timing_paths -to $endpoints -path_delay min -corner fast \
               -group_path_count [llength $endpoints] -endpoint_path_count 1 \
               -slack_max $::env(HOLD_SLACK_MARGIN)]
  if {![llength $paths]} {
    break
  }
  foreach path $paths {
    set pin   [get_property $path endpoint]
    set name  [get_full_name $pin]
    set slack [get_property $path slack]

    # One buffer first, then as many as its gain asks for, at least 8 ps
    # and at most six buffers a round
    if {[dict exists $last $name]} {
      lassign [dict get $last $name] before cells
      dict set gain $name [expr {max(8.0, ($slack - $before) / $cells)}]
    }
    set count 1
    if {[dict exists $gain $name]} {
      set count [expr {min(6, int(ceil(($::env(HOLD_SLACK_MARGIN) - $slack) / [dict get $gain $name])))}]
    }
    dict set last $name [list $slack $count]

    set inst  [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      set cell [insert_clock_buffer $block $hold_cell [$iterm getNet] [list $iterm] \
                  "early_hold_$inserted" $x $y]
      [[$cell findITerm Y] getNet] setSigType SIGNAL
      lappend hold_cells $cell
      incr inserted
    }
  }
  estimate_parasitics -placement
}

utl::info FLW 955 "$inserted delay cells on paths from the early branch"

# ----------------------------------------------------------------------------
# Hold repair at the fast corner's latencies
# ----------------------------------------------------------------------------

repair_timing_helper -hold
unset_clock_latency -source [get_clocks {clk_trk clk_io}]

# New cells take their supplies from the grid's connection rules, which
# skip dont_touch cells, so the early-branch delay cells are marked after
global_connect
foreach cell $hold_cells {
  $cell setDoNotTouch 1
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
