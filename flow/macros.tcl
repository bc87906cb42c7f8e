# ============================================================================
# macros.tcl : place the 20 SRAM macros from the data flow
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Core, keep-out and grid
# ----------------------------------------------------------------------------

set core      [$block getCoreArea]
set keepout   [[lindex [$block getBlockages] 0] getBBox]
set core_x0   [um [$core xMin]]
set core_y0   [um [$core yMin]]
set core_x1   [um [$core xMax]]
set core_y1   [um [$core yMax]]
set arm_x1    [um [$keepout xMin]]

set site       [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set halo       $::env(MACRO_ROWS_HALO_X)
set row_min    $::env(ROW_MIN_LENGTH)

# Rows in a channel must keep ROW_MIN_LENGTH after both halos, or the
# channel carries no rows at all.
set row_channel [expr {ceil($row_min + 2 * $halo) + 1.0}]

# ----------------------------------------------------------------------------
# Macros by function and beam
# ----------------------------------------------------------------------------

set weights  [dict create]
set delays   [dict create]
set products [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  switch -- $master {
    fakeram7_64x21 {
      regexp {g_beam\\?\[(\d+)\\?\]} $name -> beam
      dict lappend weights $beam $inst
    }
    fakeram_256x64 {
      regexp {u_sram_delay\D*(\d+)} $name -> beam
      dict lappend delays $beam $inst
    }
    fakeram7_128x64 {
      regexp {u_sram_products\D*(\d+)} $name -> beam
      dict lappend products $beam $inst
    }
  }
}

set beams [lsort -integer [dict keys $weights]]
foreach table {weights delays} {
  dict for {beam insts} [set $table] {
    dict set $table $beam [lsort -command {apply {{a b} {
      string compare [$a getName] [$b getName]}}} $insts]
  }
}

set weight_master [$db findMaster fakeram7_64x21]
set delay_master  [$db findMaster fakeram_256x64]
set weight_width  [um [$weight_master getWidth]]
set weight_height [um [$weight_master getHeight]]
set delay_width   [um [$delay_master getWidth]]
set delay_height  [um [$delay_master getHeight]]

# ----------------------------------------------------------------------------
# Macro rows on the M4 tracks
# ----------------------------------------------------------------------------

# The fakeram signal pins are small squares on M4.  Off the M4 tracks the
# router finds no planar access to them and reaches them only by vias from
# M5 (DRT-0255, and about 1,100 violations at the macro edges in the first
# routed run).  Each macro's lower edge therefore goes down to the nearest
# row that puts its signal pins' centres on the M4 tracks, as the track
# grid of the floorplan gives them.  Rows and the orientations used here
# (R0, MY) leave the pins' heights unchanged.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
if {$m4_grid eq "NULL"} {
  utl::error FLW 922 "no M4 track grid in the floorplan"
}
set m4_tracks [lsort -integer -unique [$m4_grid getGridY]]
set ::m4_origin [lindex $m4_tracks 0]
set ::m4_step   [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]
foreach a [lrange $m4_tracks 0 end-1] b [lrange $m4_tracks 1 end] {
  if {$b - $a != $::m4_step} {
    utl::error FLW 923 "M4 tracks are not evenly spaced ($a, $b)"
  }
}

# Height of the signal pins' centres above the master's lower edge, which
# must be the same modulo the track step for every signal pin
proc pin_offset {master} {
  set offset ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} {
          continue
        }
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set rest [expr {$centre % $::m4_step}]
        if {$offset eq ""} {
          set offset $rest
        } elseif {$rest != $offset} {
          utl::error FLW 924 "[$master getName]: signal pins lie on different M4 phases"
        }
      }
    }
  }
  if {$offset eq ""} {
    utl::error FLW 925 "[$master getName]: no signal pin on M4"
  }
  return $offset
}

# Lowest track row at or below y (dbu) for the master
proc track_row {master y} {
  set rest [expr {($y + [pin_offset $master] - $::m4_origin) % $::m4_step}]
  return [expr {$y - $rest}]
}

# Place one macro with its lower-left corner at x and at the track row at or
# below y, and lock it.  Macro widths are not whole sites, so positions stay
# on the manufacturing grid only, and side-by-side neighbours abut exactly.
proc put_macro {inst x y orient} {
  set dbu_per_um [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {[dbu $x] / double($dbu_per_um)}]
  set y [expr {[track_row [$inst getMaster] [dbu $y]] / double($dbu_per_um)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
}

# Macros stacked one above the other keep this gap, which takes the M4
# spacing rule between their pins and the tracks that the pin columns need.
# The 2 um row halo keeps cells out of it.
set stack_gap $::env(MACRO_STACK_GAP)

# Keep cells out of a channel too narrow for rows of the minimum length
proc block_channel {x0 y0 x1 y1} {
  upvar row_channel row_channel
  if {$x1 - $x0 < $row_channel} {
    odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
}

# ----------------------------------------------------------------------------
# North group: beams 2 and 3 along the north edge west of the notch
# ----------------------------------------------------------------------------

# Macros stand in pairs whose pins face each other across a channel that
# opens south toward the tracker.  Pairs abut back to back, the first on
# the west core edge and the last against the notch keep-out.
set north_beams [lrange $beams 2 end]
set pairs {}
foreach beam $north_beams {
  lappend pairs [dict get $delays $beam]
}
set north_products {}
foreach beam $north_beams {
  lappend north_products [dict get $products $beam]
}
set pairs [linsert $pairs 1 $north_products]

set macro_width 0.0
set channels    0
foreach pair $pairs {
  set macro_width [expr {$macro_width + [llength $pair] * $delay_width}]
  incr channels [expr {[llength $pair] - 1}]
}
set north_channel [expr {($arm_x1 - $core_x0 - $macro_width) / max($channels, 1)}]
set north_channel [expr {min(floor($north_channel * 1000) / 1000, $row_channel)}]
if {$north_channel < $::env(MACRO_CHANNEL_MIN)} {
  utl::error FLW 920 [format "north macro channels are %.2f um, below %.2f um" \
    $north_channel $::env(MACRO_CHANNEL_MIN)]
}

set x $core_x0
foreach pair $pairs {
  set west [lindex $pair 0]
  set west_height [um [[$west getMaster] getHeight]]
  put_macro $west $x [expr {$core_y1 - $west_height}] MY
  set x [expr {$x + $delay_width}]
  if {[llength $pair] == 2} {
    set east [lindex $pair 1]
    set east_height [um [[$east getMaster] getHeight]]
    block_channel $x [expr {$core_y1 - min($west_height, $east_height)}] \
      [expr {$x + $north_channel}] $core_y1
    put_macro $east [expr {$x + $north_channel}] [expr {$core_y1 - $east_height}] R0
    set x [expr {$x + $north_channel + $delay_width}]
  }
}
set north_bottom [expr {$core_y1 - $delay_height}]

# ----------------------------------------------------------------------------
# West group: beams 0 and 1 along the west edge, north part
# ----------------------------------------------------------------------------

# One row a beam: the two delay-line macros face each other across a
# channel with rows, and the products macro faces east toward the tracker.
# The group gap below the north group lets its channels open.
set west_top     [expr {$north_bottom - $::env(MACRO_GROUP_GAP)}]
set west_channel $row_channel
set row_top      $west_top
foreach beam [lrange $beams 0 1] {
  lassign [dict get $delays $beam] first second
  set product [dict get $products $beam]
  set product_height [um [[$product getMaster] getHeight]]
  set row_bottom [expr {$row_top - $delay_height}]

  put_macro $first $core_x0 $row_bottom MY
  put_macro $second [expr {$core_x0 + $delay_width + $west_channel}] $row_bottom R0
  if {$beam == [lindex $beams 0]} {
    set product_y [expr {$row_top - $product_height}]
  } else {
    set product_y $row_bottom
  }
  put_macro $product [expr {$core_x0 + 2 * $delay_width + $west_channel}] $product_y MY
  set row_top [expr {$row_bottom - $stack_gap}]
}
set west_east [expr {$core_x0 + 3 * $delay_width + $west_channel}]

# ----------------------------------------------------------------------------
# Weight column: one pair a beam, east of its MAC stripe
# ----------------------------------------------------------------------------

# Stripes divide the height below the west-group top evenly, beam 0 to the
# north.  The MAC stripe width holds that beam's MAC at the placement
# density, and leaves rows of the minimum length beside the west group.
set stripe_height [expr {($west_top - $core_y0) / [llength $beams]}]
set mac_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {g_beam\\?\[(\d+)\\?\][./]u_mac[./]} $name -> beam] && $beam == [lindex $beams 0]} {
    set master [$inst getMaster]
    set mac_area [expr {$mac_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set mac_width [expr {$mac_area / ($stripe_height * $::env(PLACE_DENSITY))}]
set mac_width [expr {max($mac_width, $row_channel)}]
set column_x  [expr {$west_east + $mac_width}]

foreach beam $beams {
  set centre [expr {$west_top - ($beam + 0.5) * $stripe_height}]
  lassign [dict get $weights $beam] bank0 bank1
  put_macro $bank0 $column_x [expr {$centre + $stack_gap / 2}] R0
  put_macro $bank1 $column_x [expr {$centre - $stack_gap / 2 - $weight_height}] R0
}

utl::info FLW 921 [format "macros: north channels %.2f um, west channel %.2f um, MAC stripes %.2f x %.2f um, weight column at x %.2f um" \
  $north_channel $west_channel $mac_width $stripe_height $column_x]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every macro on a track row, and no two macros closer than the stack gap
# where they overlap in x
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set y [lindex [$inst getLocation] 1]
    if {[track_row [$inst getMaster] $y] != $y} {
      utl::error FLW 926 "[$inst getName] is off the M4 track rows"
    }
    lappend macros $inst
  }
}
foreach a $macros {
  set ba [$a getBBox]
  foreach b $macros {
    set bb [$b getBBox]
    if {$a eq $b || [$ba xMax] <= [$bb xMin] || [$bb xMax] <= [$ba xMin]
        || [$bb yMin] < [$ba yMax]} {
      continue
    }
    if {[$bb yMin] - [$ba yMax] < [dbu $stack_gap] - $::m4_step} {
      utl::error FLW 927 "[$b getName] stands [um [expr {[$bb yMin] - [$ba yMax]}]] um above [$a getName]"
    }
  }
}
utl::info FLW 928 "[llength $macros] macros on the M4 track rows, stacks at least [format %.3f [expr {$stack_gap - [um $::m4_step]}]] um apart"
