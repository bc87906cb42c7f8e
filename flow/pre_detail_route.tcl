# ============================================================================
# pre_detail_route.tcl : move macro pin columns off the M5 tracks
# ============================================================================

# The fakeram signal pins are 24 nm squares on M4 at one macro edge, and
# the router reaches them only by a via to M5.  Where an M5 track runs
# through the pin column, the detailed router found no path to some of the
# pins of four tracker macros (DRT-0255) and stopped.  Each such macro
# moves by the smallest multiple of 12 nm that leaves its pin column
# between two tracks, inside the core and clear of every other instance.
# The pins stay in their global-route cells, and the macro grid's vias
# stay on the macros' supply rails.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set m5    [$tech findLayer M5]
set grid  [$block findTrackGrid $m5]
set tracks [lsort -integer -unique [$grid getGridX]]
set core  [$block getCoreArea]

proc crossed {tracks x0 x1} {
  foreach track $tracks {
    if {$track >= $x0 && $track <= $x1} {
      return 1
    }
    if {$track > $x1} {
      return 0
    }
  }
  return 0
}

proc blocked {block inst box} {
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set o [$other getBBox]
    if {[$o xMin] < [lindex $box 2] && [$o xMax] > [lindex $box 0]
        && [$o yMin] < [lindex $box 3] && [$o yMax] > [lindex $box 1]} {
      return 1
    }
  }
  return 0
}

set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }

  # Pin column of the M4 signal pins
  set x0 ""
  set x1 ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    if {$x0 eq "" || [$box xMin] < $x0} { set x0 [$box xMin] }
    if {$x1 eq "" || [$box xMax] > $x1} { set x1 [$box xMax] }
  }
  if {$x1 - $x0 > 100} {
    utl::error FLW 980 "[$inst getName]: signal pins are not in one column"
  }
  if {![crossed $tracks $x0 $x1]} {
    continue
  }

  set bbox [$inst getBBox]
  set found ""
  foreach shift {12 -12 24 -24 36 -36} {
    set box [list [expr {[$bbox xMin] + $shift}] [$bbox yMin] [expr {[$bbox xMax] + $shift}] [$bbox yMax]]
    if {[crossed $tracks [expr {$x0 + $shift}] [expr {$x1 + $shift}]]
        || [lindex $box 0] < [$core xMin] || [lindex $box 2] > [$core xMax]
        || [blocked $block $inst $box]} {
      continue
    }
    set found $shift
    break
  }
  if {$found eq ""} {
    utl::error FLW 981 "[$inst getName]: no position within 36 nm clears the M5 tracks"
  }

  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $found}] $y
  $inst setPlacementStatus FIRM
  puts [format "moved %s by %d nm" [$inst getName] $found]
  incr moved
}
puts "$moved macros moved off the M5 tracks"
