# ============================================================================
# clock_check_macro_late.tcl : one weight macro clocked late must fail
# ============================================================================

# The buffer that drives the clock pin of the first weight macro becomes
# the HB1 hold buffer in RVT.  That macro then arrives far later than the
# rest of clk_dfe while every register keeps its arrival, so skew_clk_dfe
# must fail.  The master is swapped rather than cells inserted, because new
# nets would carry no global route or SPEF.
# expect: skew_clk_dfe

set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x21"} {
    set macro $inst
    break
  }
}
set driver [[[$macro findITerm clk] getNet] getFirstOutput]
set buffer [$driver getInst]
$buffer setDoNotTouch 0
$buffer swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
puts "clock driver [$buffer getName] of [$macro getName] is now HB1xp67_ASAP7_75t_R"
