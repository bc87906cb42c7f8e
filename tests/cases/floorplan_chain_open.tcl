# ============================================================================
# floorplan_chain_open.tcl : a scan chain cut open must fail
# ============================================================================

# The first scan flop whose scan input comes straight from another flop's
# QN loses that connection.  Its chain no longer reaches scan_in, and the
# flops ahead of the cut fall off every chain, so scan_chains and
# scan_membership must fail.
# expect: scan_chains scan_membership

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
    [$inst findITerm SI] disconnect
    puts "[$inst getName]/SI disconnected from [[$driver getInst] getName]/QN"
    break
  }
}
