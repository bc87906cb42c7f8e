# ============================================================================
# utilization_cells_removed.tcl : a fifth of the cells removed must fail
# ============================================================================

# Every fifth standard cell that is not a tap, fill or dont_touch cell is
# removed, so utilization must fail.
# expect: utilization

set block [ord::get_db_block]

set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && ![$inst isDoNotTouch]} {
    lappend cells $inst
  }
}
set removed 0
for {set i 0} {$i < [llength $cells]} {incr i 5} {
  odb::dbInst_destroy [lindex $cells $i]
  incr removed
}
puts "$removed cells removed"
