# ============================================================================
# slvt_share_swapped.tcl : SLVT raised to 40% of the cells must fail
# ============================================================================

# Counted cells in LVT and RVT are swapped to their SLVT twins, in database
# order, until 40% of the counted cells are SLVT, so slvt_share must fail.
# Cells marked dont_touch keep their master, as the database demands.
# expect: slvt_share

set block [ord::get_db_block]

set total 0
set slvt  0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![counted $master]} {
    continue
  }
  incr total
  if {[string match "*_SL" [$master getName]]} {
    incr slvt
  } elseif {![$inst isDoNotTouch]} {
    lappend others $inst
  }
}

set swapped 0
foreach inst $others {
  if {$slvt >= 0.40 * $total} {
    break
  }
  set twin [[ord::get_db] findMaster [regsub {_(L|R)$} [[$inst getMaster] getName] _SL]]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr slvt
    incr swapped
  }
}
puts "$swapped cells swapped to SLVT"
