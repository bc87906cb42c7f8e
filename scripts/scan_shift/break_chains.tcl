# ============================================================================
# break_chains.tcl : copy of the netlist with two broken chains
# ============================================================================

source [file join [file dirname [info script]] read_netlist.tcl]

proc flop_at {chain position} {
  global recorded instance_of
  set name [lindex [dict get $recorded $chain] $position]
  if {$name eq "" || ![dict exists $instance_of $name]} {
    utl::error FLW 950 "chain $chain has no flop $position in the netlist"
  }
  return [dict get $instance_of $name]
}

# ----------------------------------------------------------------------------
# Swapped scan inputs
# ----------------------------------------------------------------------------

# Two neighbours in the middle of the chain trade their SI nets. The first
# then shifts its own output and drops out, so the chain is one flop short
# and inverts the other way.
set chain    $::env(SCAN_SWAP_CHAIN)
set position [expr {[llength [dict get $recorded $chain]] / 2}]
set first    [flop_at $chain $position]
set second   [flop_at $chain [expr {$position + 1}]]
set first_net  [[$first findITerm SI] getNet]
set second_net [[$second findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$first findITerm SI] connect $second_net
[$second findITerm SI] connect $first_net
puts "fault chain $chain: SI of positions $position and [expr {$position + 1}] swapped"

# ----------------------------------------------------------------------------
# Scan input tied low
# ----------------------------------------------------------------------------

set chain    $::env(SCAN_TIE_CHAIN)
set position [expr {[llength [dict get $recorded $chain]] / 3}]
set flop     [flop_at $chain $position]
set tie      [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_fault_tie]
set low      [odb::dbNet_create $block scan_fault_low]
[$tie findITerm L] connect $low
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $low
puts "fault chain $chain: SI of position $position tied low"

write_verilog $::env(SCAN_BROKEN)
