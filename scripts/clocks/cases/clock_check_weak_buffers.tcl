# ============================================================================
# clock_check_weak_buffers.tcl : weak clk_io root and clk_dfe leaf must fail
# ============================================================================

# The clk_io root driver becomes BUFx2 in RVT, and the clk_dfe tree's
# buffer with the most register sinks the HB1 hold buffer.  All of clk_io
# then arrives late and one group of clk_dfe registers far later than the
# rest, so the clk_io insertion delay, the clk_dfe skew and the skew at
# crossing registers must fail.
# expect: insertion_clk_io skew_clk_dfe crossing_skew

set block [ord::get_db_block]
[$block findInst clock_root_io] swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set widest  ""
set most    0
set pending [list [[[$block findInst clock_root_dfe] findITerm Y] getNet]]
while {[llength $pending]} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    if {[string match "BUF*" [$master getName]]} {
      # The tree builder's dummy loads (clkload*) drive nothing
      set driven [[[$iterm getInst] findITerm Y] getNet]
      if {$driven ne "NULL"} {
        lappend pending $driven
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock]} {
      incr registers
    }
  }
  if {$registers > $most} {
    set most   $registers
    set widest [[$net getFirstOutput] getInst]
  }
}
puts "weak clk_dfe buffer [$widest getName] with $most register sinks"
$widest swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
