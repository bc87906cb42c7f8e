# ============================================================================
# trace_chains.tcl : walk each scan chain back from scan_out
# ============================================================================

source [file join [file dirname [info script]] read_netlist.tcl]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Walk
# ----------------------------------------------------------------------------

# From the output port back through buffers, inverters and the QN to SI
# hop of every scan flop, until a scan input port is reached. Any other
# driver ends the walk with the chain broken.
set failures 0
set on_chain [dict create]

foreach chain [lsort -integer [dict keys $recorded]] {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net  [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set flops      {}
  set inversions 0
  set visited    [dict create]
  set broken     ""
  set source     ""

  while {$broken eq "" && $source eq ""} {
    if {$net eq "NULL"} {
      set broken "an open pin or port"
      break
    }
    if {[dict exists $visited [$net getName]]} {
      set broken "a loop at net [$net getName]"
      break
    }
    dict set visited [$net getName] 1

    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set source [$bterm getName]
      }
    }
    if {$source ne ""} {
      break
    }

    set iterm [driver_of $net]
    if {$iterm eq ""} {
      set broken "undriven net [$net getName]"
      break
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]

    if {[string match "SDF*" $master] && $pin eq "QN"} {
      lappend flops [plain_name [$inst getName]]
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      set broken "[plain_name [$inst getName]] ($master) driving [$net getName]"
    }
  }

  set flops [lreverse $flops]
  foreach name $flops {
    dict set on_chain $name 1
  }
  set length    [llength $flops]
  set inverting [expr {$inversions % 2}]
  set line [format "trace chain %d  length %5d  inverting %d" $chain $length $inverting]

  if {$broken ne ""} {
    puts "$line  FAIL  broken at $broken, $length flops from scan_out"
    incr failures
    continue
  }
  if {$source ne "scan_in\[$chain\]"} {
    puts "$line  FAIL  starts at $source"
    incr failures
    continue
  }

  set expected [dict get $recorded $chain]
  if {$flops ne $expected} {
    set position 0
    while {[lindex $flops $position] eq [lindex $expected $position]} {
      incr position
    }
    puts "$line  FAIL  differs from the chain order file at position $position\
          ([lindex $flops $position] where [lindex $expected $position] is recorded)"
    incr failures
    continue
  }
  if {$inverting != [llength $expected] % 2} {
    puts "$line  FAIL  inverters on the scan path change the recorded inversion"
    incr failures
    continue
  }
  puts "$line  PASS"
}

# ----------------------------------------------------------------------------
# Scan flops off every chain
# ----------------------------------------------------------------------------

set scan_total 0
set missing    {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_total
    if {![dict exists $on_chain [plain_name [$inst getName]]]} {
      lappend missing [plain_name [$inst getName]]
    }
  }
}
if {[llength $missing]} {
  puts "trace: FAIL  [llength $missing] of $scan_total scan flops on no chain, first [lindex $missing 0]"
  incr failures
} else {
  puts "trace: all $scan_total scan flops on the [dict size $recorded] chains"
}

if {$failures} {
  exit 1
}
