# ============================================================================
# check_floorplan.tcl : floorplan, pin, macro and scan targets on a database
# ============================================================================

# Environment: ULBF_ODB (database), ULBF_CONFIG (flow settings),
# ULBF_STAGE (place or route) and, for a test case, ULBF_CASE (a script
# that spoils the loaded database or settings before the checks run).

read_db $::env(ULBF_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set stage [expr {[info exists ::env(ULBF_STAGE)] ? $::env(ULBF_STAGE) : "place"}]

set failures 0

proc um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc report {check ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS %-16s %s" $check $detail]
  } else {
    puts [format "FAIL %-16s %s" $check $detail]
    incr failures
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

array set settings {}
set config [open $::env(ULBF_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    set settings($name) $value
  }
}
close $config

if {[info exists ::env(ULBF_CASE)]} {
  puts "case: $::env(ULBF_CASE)"
  source $::env(ULBF_CASE)
}

# ----------------------------------------------------------------------------
# Outline: die, core and the notch
# ----------------------------------------------------------------------------

set die  [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die  die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set die_width  [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
# The notch's sides lie on whole sites and rows, as the floorplan puts them
set notch_x [expr {$die_x1 - round(0.40 * $die_width / $site_width) * $site_width}]
set notch_y [expr {$die_y1 - round(0.45 * $die_height / $row_height) * $row_height}]
set notch   [list $notch_x $notch_y $die_x1 $die_y1]
set keepout [list [expr {$notch_x - ($core_x0 - $die_x0)}] [expr {$notch_y - ($core_y0 - $die_y0)}] \
               $die_x1 $die_y1]

# The flow snaps the notch onto the site grid, so its corner may move by
# half a row or half a site.
set tolerance [expr {$row_height / 2 + 0.001}]
proc near {a b} {
  upvar tolerance tolerance
  return [expr {abs($a - $b) <= $tolerance}]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set blocked 0
foreach blockage [$block getBlockages] {
  set box [box_um [$blockage getBBox]]
  if {![$blockage isSoft] && [near [lindex $box 0] [lindex $keepout 0]]
      && [near [lindex $box 1] [lindex $keepout 1]]
      && [lindex $box 2] >= $die_x1 && [lindex $box 3] >= $die_y1} {
    set blocked 1
    set keepout $box
  }
}
report keepout_blockage $blocked [format "hard placement blockage over the core notch from (%.2f, %.2f)" \
  {*}[lrange $keepout 0 1]]

set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [box_um [$obstruction getBBox]]
  if {[near [lindex $box 0] $notch_x] && [near [lindex $box 1] $notch_y]
      && [lindex $box 2] >= $die_x1 && [lindex $box 3] >= $die_y1} {
    lappend obstructed [[[$obstruction getBBox] getTechLayer] getName]
  }
}
set missing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [lsearch $obstructed [$layer getName]] < 0} {
    lappend missing [$layer getName]
  }
}
report keepout_routing [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] ? "no obstruction over the notch on $missing" : "notch obstructed on every routing layer"}]

set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [box_um [$inst getBBox]] $keepout]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlaps [box_um [$row getBBox]] $keepout]} {
    lappend intruders "row [$row getName]"
  }
}
# Routed wires are read shape by shape, since a wire's box is not
# readable from Tcl
set path_itr   [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlaps [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]] $notch]} {
        incr wires
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[overlaps [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]] $notch]} {
          incr wires
        }
      }
    }
  }
}
report keepout_contents [expr {[llength $intruders] == 0 && $wires == 0}] \
  [format "%d cells or rows and %d wires inside the notch %s" [llength $intruders] $wires \
    [lrange $intruders 0 2]]

# ----------------------------------------------------------------------------
# Utilization of the L-shaped core
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set flops      0
set buffer_area 0.0
# Fill cells are not counted, so the routed figure compares with the placed one
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $keepout keep_x0 keep_y0
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)
                     - max(0.0, $core_x1 - $keep_x0) * max(0.0, $core_y1 - $keep_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# From placement to routing the design gains about five hold buffers per
# macro input, 0.28 per flop and the clock tree (one BUFx12-class buffer
# per 20 flops).  The placed design passes when that projection lands
# within one point of the routed band, which allows for the error of the
# estimate itself.
set hold_buffer_area [expr {[um [[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] getWidth]]
                            * [um [[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] getHeight]]}]
set tree_buffer_area [expr {[um [[[ord::get_db] findMaster BUFx12_ASAP7_75t_R] getWidth]]
                            * [um [[[ord::get_db] findMaster BUFx12_ASAP7_75t_R] getHeight]]}]
set macro_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr macro_inputs
      }
    }
  } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
    incr flops
  }
}
set growth [expr {5 * $macro_inputs * $hold_buffer_area + 0.28 * $flops * $hold_buffer_area
                  + $flops / 20.0 * $tree_buffer_area}]
set projected [expr {100.0 * ($cell_area + $macro_area + $growth) / $core_area}]

set detail [format "L core %.0f um2, cells %.0f um2, macros %.0f um2, utilization %.2f%%" \
  $core_area $cell_area $macro_area $utilization]
if {$stage eq "route"} {
  report utilization [expr {$utilization >= 53.0 && $utilization <= 55.0}] "$detail (routed band 53-55%)"
} else {
  report utilization [expr {$projected >= 52.0 && $projected <= 56.0}] \
    [format "%s, projected routed %.2f%% (band 52-56%%)" $detail $projected]
}

# ----------------------------------------------------------------------------
# Pins: edges and order
# ----------------------------------------------------------------------------

proc expand {specs} {
  set names {}
  foreach spec $specs {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $spec -> base first last]
        || [regexp {^(\w+)\[(\d+)\.\.(\d+)\]$} $spec -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set i $first} {$i != $last + $step} {incr i $step} {
        lappend names "$base\[$i\]"
      }
    } else {
      lappend names $spec
    }
  }
  return $names
}

set expected(west)  [expand {div_sync ant_tready ant_tvalid ant_tuser[1:0] ant_tdata[0..159]}]
set expected(notch) [expand {div_phase sc_valid sc_ready sc_beam[1:0] sc_set[3:0]
  beam_tvalid beam_tready beam_tlast beam_tuser[1:0] beam_tdata[0..63]}]
set expected(south) [expand {scan_in[7:0] scan_en test_mode scan_clk clk_dfe rst_n pclk presetn
  apb_psel apb_penable apb_pwrite apb_paddr[11:0] apb_pwdata[31:0] apb_prdata[31:0]
  apb_pready apb_pslverr scan_out[7:0]}]

foreach edge {west notch south other} {
  set found($edge) {}
}
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend found(other) [list [$bterm getName] 0]
    continue
  }
  set box [box_um [[lindex $bpins 0] getBBox]]
  lassign $box x0 y0 x1 y1
  foreach shape [[lindex $bpins 0] getBoxes] {
    lappend pin_layers [[$shape getTechLayer] getName]
  }
  if {abs($x0 - $die_x0) < 0.001} {
    lappend found(west) [list [$bterm getName] $y0]
  } elseif {abs($y0 - $die_y0) < 0.001} {
    lappend found(south) [list [$bterm getName] $x0]
  } elseif {[near $y1 $notch_y] && $x0 >= $notch_x - $tolerance} {
    lappend found(notch) [list [$bterm getName] $x0]
  } else {
    lappend found(other) [list [$bterm getName] $x0]
  }
}

foreach edge {west notch south} {
  set order {}
  foreach item [lsort -real -index 1 $found($edge)] {
    lappend order [lindex $item 0]
  }
  set ok [expr {$order eq $expected($edge)}]
  set detail "[llength $order] pins in the team's order"
  if {!$ok} {
    set detail "[llength $order] pins, expected [llength $expected($edge)]"
    for {set i 0} {$i < max([llength $order], [llength $expected($edge)])} {incr i} {
      if {[lindex $order $i] ne [lindex $expected($edge) $i]} {
        append detail ", first difference at position $i: [lindex $order $i] for [lindex $expected($edge) $i]"
        break
      }
    }
  }
  report pins_$edge $ok $detail
}
report pins_other [expr {[llength $found(other)] == 0}] \
  "[llength $found(other)] pins off their edges [lrange $found(other) 0 4]"

set clock_fraction -1
foreach item $found(south) {
  if {[lindex $item 0] eq "clk_dfe"} {
    set clock_fraction [expr {([lindex $item 1] - $die_x0) / $die_width}]
  }
}
report pins_clock [expr {abs($clock_fraction - 0.43) <= 0.02}] \
  [format "clk_dfe at %.1f%% of the width" [expr {100 * $clock_fraction}]]

# ----------------------------------------------------------------------------
# Macros: orientation, channels and rows
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set channel_min [expr {[info exists settings(MACRO_CHANNEL_MIN)] ? $settings(MACRO_CHANNEL_MIN) : 5.0}]
set bad_orient {}
set bad_channel {}
foreach inst $macros {
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    lappend bad_orient "[$inst getName] $orient"
  }

  # Pin side from the signal pins' own shapes
  set box [box_um [$inst getBBox]]
  lassign $box mx0 my0 mx1 my1
  set west 0
  set east 0
  set other 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    if {abs($px0 - $mx0) < 0.001} {
      incr west
    } elseif {abs($px1 - $mx1) < 0.001} {
      incr east
    } else {
      incr other
    }
  }
  if {$other || ($west && $east)} {
    lappend bad_channel "[$inst getName] pins on more than one side"
    continue
  }
  if {$west} {
    set channel [list [expr {$mx0 - $channel_min}] $my0 $mx0 $my1]
  } else {
    set channel [list $mx1 $my0 [expr {$mx1 + $channel_min}] $my1]
  }
  set clear [expr {[inside $channel $core] && ![overlaps $channel $keepout]}]
  foreach neighbour $macros {
    if {$neighbour ne $inst && [overlaps $channel [box_um [$neighbour getBBox]]]} {
      set clear 0
    }
  }
  if {!$clear} {
    lappend bad_channel "[$inst getName] faces no clear channel"
  }
}
report macro_orient [expr {[llength $bad_orient] == 0}] \
  "[llength $macros] macros, [llength $bad_orient] outside R0/MY/MX/R180 [lrange $bad_orient 0 3]"
report macro_channel [expr {[llength $bad_channel] == 0}] \
  "[llength $bad_channel] macros without a ${channel_min} um pin channel [lrange $bad_channel 0 3]"

set row_min [expr {[info exists settings(ROW_MIN_LENGTH)] ? $settings(ROW_MIN_LENGTH) : 14.0}]
set short_rows {}
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
  if {$rx1 - $rx0 < $row_min - 0.001} {
    lappend short_rows [format "%s %.2f um" [$row getName] [expr {$rx1 - $rx0}]]
  }
}
report rows [expr {[llength $short_rows] == 0}] \
  "[llength $short_rows] rows shorter than $row_min um [lrange $short_rows 0 3]"

# ----------------------------------------------------------------------------
# Macro legality
# ----------------------------------------------------------------------------

set bad_macro {}
set die_box [box_um [$block getDieArea]]
foreach inst $macros {
  set box [box_um [$inst getBBox]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad_macro "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {![inside $box $die_box] || [overlaps $box $keepout]} {
    lappend bad_macro "[$inst getName] outside the L"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [box_um [$other getBBox]]]} {
      lappend bad_macro "[$inst getName] overlaps [$other getName]"
    }
  }
}
report macro_legal [expr {[llength $bad_macro] == 0}] \
  "[llength $macros] macros, [llength $bad_macro] illegal [lrange $bad_macro 0 3]"

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report supply [expr {[llength $open_supply] == 0}] \
  "[llength $open_supply] supply pins unconnected [lrange $open_supply 0 3]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_layer [expr {[info exists settings(MAX_ROUTING_LAYER)] ? $settings(MAX_ROUTING_LAYER) : "unset"}]
report routing_setting [expr {$top_layer eq "M7"}] "MAX_ROUTING_LAYER is $top_layer"

set top_level [[$tech findLayer M7] getRoutingLevel]
set high_pins {}
foreach layer [lsort -unique $pin_layers] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    lappend high_pins $layer
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
report routing_layers [expr {[llength $high_pins] == 0 && $high_wires == 0}] \
  "signal pins on [lsort -unique $pin_layers], $high_wires wire shapes above M7"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set scan 0
set kept 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  if {[string match "*u_sync_*" [$inst getName]]} {
    incr kept
  } elseif {[$master findMTerm SE] ne "NULL" && [$master findMTerm SI] ne "NULL"
            && [[$inst findITerm SE] getNet] ne "NULL"} {
    incr scan
  } else {
    lappend plain "[$inst getName] [$master getName]"
  }
}
report scan_flops [expr {[llength $plain] == 0 && $scan > 0}] \
  "$scan scan flops, $kept synchronizer flops, [llength $plain] other flops [lrange $plain 0 2]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Buffers, inverters and delay cells: one input A and one output Y
proc single_stage {master} {
  if {[$master isBlock] || [$master findMTerm A] eq "NULL" || [$master findMTerm Y] eq "NULL"} {
    return 0
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  return [expr {$signals == 2}]
}

# Clock tree of every scan flop, from its clock mux through clock gates
# and buffers
set clock_of [dict create]
foreach {clock mux} {clk_dfe u_mux_dfe clk_trk u_mux_trk clk_io u_mux_io pclk u_mux_pclk} {
  set root ""
  foreach inst [$block getInsts] {
    if {[string match "*/$mux/u_cell" [$inst getName]]} {
      set root $inst
    }
  }
  if {$root eq ""} {
    continue
  }
  set pending [list [[$root findITerm Y] getNet]]
  set seen    [dict create]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master findMTerm GCLK] ne "NULL"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[single_stage $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[$master findMTerm SI] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        dict lappend clock_of [$inst getName] $clock
      }
    }
  }
}

# Each chain is walked back from scan_out[k] through the flops' QN and SI
# and any buffer or inverter between them, until it reaches a port.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {}
}

set chain_count 8
set chains      {}
set open_chains {}
set lengths     {}
for {set k 0} {$k < $chain_count} {incr k} {
  set order   {}
  set fault   ""
  set visited [dict create]
  set pin     "scan_out\[$k\]"
  set port    [$block findBTerm $pin]
  set net     [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  while {1} {
    if {$net eq "NULL"} {
      set fault "open at $pin"
      break
    }
    lassign [net_driver $net] kind driver
    if {$kind eq ""} {
      set fault "no driver on [$net getName]"
      break
    }
    if {$kind eq "port"} {
      if {[$driver getName] ne "scan_in\[$k\]"} {
        set fault "starts at [$driver getName]"
      }
      break
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[dict exists $visited $name]} {
      set fault "loops at $name"
      break
    }
    dict set visited $name 1
    if {[$master findMTerm SI] ne "NULL" && [[$driver getMTerm] getName] in {Q QN}} {
      lappend order $name
      set input SI
    } elseif {[single_stage $master]} {
      set input A
    } else {
      set fault "reaches $name/[[$driver getMTerm] getName]"
      break
    }
    set pin "$name/$input"
    set net [[$inst findITerm $input] getNet]
  }
  if {$fault eq "" && ![llength $order]} {
    set fault "holds no flop"
  }
  if {$fault ne ""} {
    lappend open_chains "chain $k $fault"
  }
  lappend chains  [lreverse $order]
  lappend lengths [llength $order]
}
report scan_chains [expr {![llength $open_chains]}] [expr {[llength $open_chains]
  ? "[llength $open_chains] of $chain_count chains broken: [join [lrange $open_chains 0 1] {, }]"
  : "$chain_count chains from scan_in\[k\] to scan_out\[k\], lengths $lengths"}]

# Every scan flop on exactly one chain
set on_chains [dict create]
foreach order $chains {
  foreach name $order {
    dict incr on_chains $name
  }
}
set scan_flops 0
set off_chain  {}
set repeated   {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  incr scan_flops
  set name [$inst getName]
  if {![dict exists $on_chains $name]} {
    lappend off_chain $name
  } elseif {[dict get $on_chains $name] > 1} {
    lappend repeated $name
  }
}
if {[llength $off_chain] || [llength $repeated]} {
  report scan_membership 0 [format "%d scan flops, %d on no chain, %d on more than one, first %s" \
    $scan_flops [llength $off_chain] [llength $repeated] [lrange [concat $off_chain $repeated] 0 1]]
} else {
  report scan_membership 1 "$scan_flops scan flops, each on exactly one chain"
}

# One clock tree per chain
set chain_clocks {}
set mixed        {}
for {set k 0} {$k < $chain_count} {incr k} {
  set clocks {}
  foreach name [lindex $chains $k] {
    lappend clocks {*}[expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : "none"}]
  }
  set clocks [expr {[llength $clocks] ? [lsort -unique $clocks] : "none"}]
  if {[llength $clocks] != 1 || $clocks eq "none"} {
    lappend mixed "chain $k on [join $clocks {, }]"
  }
  lappend chain_clocks [join $clocks +]
}
report scan_chain_clock [expr {![llength $mixed]}] [expr {[llength $mixed]
  ? "[llength $mixed] chains not on one clock tree: [join [lrange $mixed 0 1] {; }]"
  : "clocks of chains 0 to [expr {$chain_count - 1}]: $chain_clocks"}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
