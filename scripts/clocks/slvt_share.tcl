# ============================================================================
# slvt_share.tcl : share of standard cells in SLVT
# ============================================================================

set limit 32.0

if {![info exists ::env(ULBF_ODB)] || ![file exists $::env(ULBF_ODB)]} {
  puts [format "FAIL %-18s %s" input "no database in ULBF_ODB"]
  exit 1
}
read_db $::env(ULBF_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells by threshold voltage
# ----------------------------------------------------------------------------

# Every standard cell with a logic function counts, clock, hold and tie
# cells included.  Macros and the physical-only cells are left out: taps
# (LEF class CORE WELLTAP), fill and decaps (CORE SPACER), and any end cap
# or antenna cell.
proc counted {master} {
  set type [$master getType]
  return [expr {[string match "CORE*" $type]
                && $type ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}}]
}

if {[info exists ::env(ULBF_CASE)] && $::env(ULBF_CASE) ne ""} {
  puts "case: $::env(ULBF_CASE)"
  source $::env(ULBF_CASE)
}

array set cells {SLVT 0 LVT 0 RVT 0 other 0}
array set area  {SLVT 0.0 LVT 0.0 RVT 0.0 other 0.0}
array set uncounted {}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![counted $master]} {
    incr uncounted([$master getType])
    continue
  }
  switch -glob -- [$master getName] {
    *_SL    { set vt SLVT }
    *_L     { set vt LVT }
    *_R     { set vt RVT }
    default { set vt other }
  }
  incr cells($vt)
  set area($vt) [expr {$area($vt) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set total      [expr {$cells(SLVT) + $cells(LVT) + $cells(RVT) + $cells(other)}]
set total_area [expr {$area(SLVT) + $area(LVT) + $area(RVT) + $area(other)}]
if {!$total} {
  puts [format "FAIL %-18s %s" input "no standard cell in $::env(ULBF_ODB)"]
  exit 1
}

puts "database $::env(ULBF_ODB)"
puts [format "%-8s %9s %9s %11s %9s" vt cells "share" "area (um2)" "share"]
foreach vt {SLVT LVT RVT other} {
  puts [format "%-8s %9d %8.2f%% %11.1f %8.2f%%" $vt $cells($vt) [expr {100.0 * $cells($vt) / $total}] \
    $area($vt) [expr {100.0 * $area($vt) / $total_area}]]
}
puts [format "%-8s %9d %9s %11.1f" counted $total "" $total_area]
foreach type [lsort [array names uncounted]] {
  puts [format "%-20s %7d, not counted" $type $uncounted($type)]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set share [expr {100.0 * $cells(SLVT) / $total}]
set detail [format "%d of %d standard cells in SLVT, %.2f%% (limit %.0f%%)" $cells(SLVT) $total $share $limit]
if {$share <= $limit} {
  puts [format "PASS %-18s %s" slvt_share $detail]
  puts "slvt_share: all checks passed"
} else {
  puts [format "FAIL %-18s %s" slvt_share $detail]
  puts "slvt_share: 1 checks failed"
  exit 1
}
