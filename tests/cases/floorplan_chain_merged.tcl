# ============================================================================
# floorplan_chain_merged.tcl : a pclk chain joined to clk_dfe must fail
# ============================================================================

# The scan input of the first pclk flop is moved onto the QN net of the
# first clk_dfe flop, so the pclk chain runs on into a clk_dfe chain.  It
# then starts at that chain's scan_in, the clk_dfe flop sits on two chains
# and one chain holds two clocks, so scan_chains, scan_membership and
# scan_chain_clock must fail.
# expect: scan_chains scan_membership scan_chain_clock

set block [ord::get_db_block]

proc first_scan_flop {block mux} {
  foreach inst [$block getInsts] {
    if {[string match "*/$mux/u_cell" [$inst getName]]} {
      set pending [list [[$inst findITerm Y] getNet]]
    }
  }
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      if {[$master findMTerm SI] ne "NULL"} {
        return [$iterm getInst]
      }
      foreach output {GCLK Y} {
        if {[$master findMTerm $output] ne "NULL"} {
          lappend pending [[[$iterm getInst] findITerm $output] getNet]
        }
      }
    }
  }
  return ""
}

set pclk_flop [first_scan_flop $block u_mux_pclk]
set dfe_flop  [first_scan_flop $block u_mux_dfe]
[$pclk_flop findITerm SI] disconnect
[$pclk_flop findITerm SI] connect [[$dfe_flop findITerm QN] getNet]
puts "[$pclk_flop getName]/SI moved to [$dfe_flop getName]/QN"
