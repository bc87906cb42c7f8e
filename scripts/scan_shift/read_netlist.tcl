# ============================================================================
# read_netlist.tcl : link the gate-level netlist for the scan scripts
# ============================================================================

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x21 fakeram_256x64 fakeram7_128x64} {
  read_lef $lef_dir/$macro.lef
}

read_verilog $::env(SCAN_NETLIST)
link_design ulbf

set block [ord::get_db_block]

# Instance names read back from Verilog carry escapes that the chain order
# file does not, so both sides are compared without backslashes.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# ----------------------------------------------------------------------------
# Chain order file
# ----------------------------------------------------------------------------

set recorded [dict create]
set chain_file [open $::env(SCAN_CHAINS)]
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    dict set recorded $chain {}
  } elseif {[regexp {^(\d+) (\S+) [01]$} $line -> position name]} {
    dict lappend recorded $chain [plain_name $name]
  }
}
close $chain_file

set instance_of [dict create]
foreach inst [$block getInsts] {
  dict set instance_of [plain_name [$inst getName]] $inst
}
