# ============================================================================
# utilization.tcl : utilization of the L-shaped core when routed
# ============================================================================

set target 54.0
set low    53.0
set high   55.0

set notch_width_fraction  0.40
set notch_height_fraction 0.45

if {![info exists ::env(ULBF_ODB)] || ![file exists $::env(ULBF_ODB)]} {
  puts [format "FAIL %-18s %s" input "no database in ULBF_ODB"]
  exit 1
}
read_db $::env(ULBF_ODB)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

if {[info exists ::env(ULBF_CASE)] && $::env(ULBF_CASE) ne ""} {
  puts "case: $::env(ULBF_CASE)"
  source $::env(ULBF_CASE)
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Core less the notch
# ----------------------------------------------------------------------------

# The notch is taken as the floorplan check takes it at placement: the hard
# placement blockage that starts one core margin outside the notch's corner,
# or that corner itself where no such blockage is found.
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_x0  [um [$die xMin]]
set die_y0  [um [$die yMin]]
set die_x1  [um [$die xMax]]
set die_y1  [um [$die yMax]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

set notch_x [expr {$die_x1 - $notch_width_fraction * ($die_x1 - $die_x0)}]
set notch_y [expr {$die_y1 - $notch_height_fraction * ($die_y1 - $die_y0)}]
set keep_x  [expr {$notch_x - ($core_x0 - $die_x0)}]
set keep_y  [expr {$notch_y - ($core_y0 - $die_y0)}]

set tolerance [expr {[um [[[lindex [$block getRows] 0] getSite] getHeight]] / 2 + 0.001}]
set notch_source "outline fractions"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && abs([um [$box xMin]] - $keep_x) <= $tolerance
      && abs([um [$box yMin]] - $keep_y) <= $tolerance
      && [um [$box xMax]] >= $die_x1 && [um [$box yMax]] >= $die_y1} {
    set keep_x [um [$box xMin]]
    set keep_y [um [$box yMin]]
    set notch_source "hard placement blockage"
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)
                     - max(0.0, $core_x1 - $keep_x) * max(0.0, $core_y1 - $keep_y)}]

# ----------------------------------------------------------------------------
# Cells and macros
# ----------------------------------------------------------------------------

# Counted as at placement: every standard cell, tap cells included, and
# every macro.  Fill and decap cells (LEF class CORE SPACER) are left out,
# because this flow places decaps only as fill after routing.
array set area  {cells 0.0 taps 0.0 macros 0.0 fill 0.0}
array set count {cells 0 taps 0 macros 0 fill 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -- [$master getType] {
    BLOCK        { set kind macros }
    CORE_SPACER  { set kind fill }
    CORE_WELLTAP { set kind taps }
    default      { set kind cells }
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [um [$master getWidth]] * [um [$master getHeight]]}]
}

if {$count(cells) == 0 || $core_area <= 0.0} {
  puts [format "FAIL %-18s %s" input "no cells or no core area in $::env(ULBF_ODB)"]
  exit 1
}

set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

puts "database $::env(ULBF_ODB)"
puts [expr {$routed ? "detailed route present" : "no detailed route yet: cells as placed for the global route"}]
puts [format "L core %.1f um2 (core %.1f um2 less the notch from the %s)" $core_area \
  [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}] $notch_source]
puts [format "%-8s %9s %11s %9s" "" count "area (um2)" "share"]
foreach kind {cells taps macros fill} {
  puts [format "%-8s %9d %11.1f %8.2f%%%s" $kind $count($kind) $area($kind) \
    [expr {100.0 * $area($kind) / $core_area}] [expr {$kind eq "fill" ? "  not counted" : ""}]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set utilization [expr {100.0 * ($area(cells) + $area(taps) + $area(macros)) / $core_area}]
set detail [format "%.2f%% of the L core (target %.0f%%, band %.0f to %.0f%%)" $utilization $target $low $high]
if {$utilization >= $low && $utilization <= $high} {
  puts [format "PASS %-18s %s" utilization $detail]
  puts "utilization: all checks passed"
} else {
  puts [format "FAIL %-18s %s" utilization $detail]
  puts "utilization: 1 checks failed"
  exit 1
}
