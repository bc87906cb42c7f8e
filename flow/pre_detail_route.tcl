# ============================================================================
# pre_detail_route.tcl : macro pins onto the M4 tracks, grid rebuilt
# ============================================================================

# The fakeram signal pins are 24 nm squares on M4, 60 nm above a multiple
# of 48 nm from the macro's lower edge.  Only a macro whose lower edge lies
# on a multiple of 48 nm has its pins centred on the M4 tracks.  Off the
# tracks, the router found no planar access to any macro pin, reached them
# only by vias to M5, stopped on DRT-0255 at four tracker macros and left
# about 1,100 violations at the macro edges.  Each macro therefore moves
# to the nearest such row that keeps it in the core and clear of every
# other instance, and the grid is built again over the new positions.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set pitch [[[ord::get_db_tech] findLayer M4] getPitch]

proc blocked {block inst x0 y0 x1 y1} {
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set o [$other getBBox]
    if {[$o xMin] < $x1 && [$o xMax] > $x0 && [$o yMin] < $y1 && [$o yMax] > $y0} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Macros onto the track rows, lowest first
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[$inst getOrient] ni {R0 MY}} {
      utl::error FLW 982 "[$inst getName]: pin rows are derived for R0 and MY only"
    }
    lappend macros [list [lindex [$inst getLocation] 1] $inst]
  }
}

set moved 0
foreach item [lsort -integer -index 0 $macros] {
  set inst [lindex $item 1]
  lassign [$inst getLocation] x y
  set rest [expr {$y % $pitch}]
  if {$rest == 0} {
    continue
  }
  set box [$inst getBBox]
  set found ""
  foreach shift [list [expr {-$rest}] [expr {$pitch - $rest}] [expr {-$rest - $pitch}] [expr {2 * $pitch - $rest}]] {
    set y0 [expr {[$box yMin] + $shift}]
    set y1 [expr {[$box yMax] + $shift}]
    if {$y0 < [$core yMin] || $y1 > [$core yMax]
        || [blocked $block $inst [$box xMin] $y0 [$box xMax] $y1]} {
      continue
    }
    set found $shift
    break
  }
  if {$found eq ""} {
    utl::error FLW 983 "[$inst getName]: no track row within two pitches is free"
  }
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $found}]
  $inst setPlacementStatus FIRM
  puts [format "moved %s by %d nm" [$inst getName] $found]
  incr moved
}
puts "$moved macros moved onto the M4 tracks"

# ----------------------------------------------------------------------------
# Grid over the new macro positions
# ----------------------------------------------------------------------------

# Nothing is detail-routed yet, so the grid is removed and built again
# from the floorplan's own script.  The core grid comes out as before.
if {$moved > 0} {
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  source $::env(PDN_TCL)
  pdngen
}
