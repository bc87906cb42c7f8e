# ============================================================================
# ir_early.tcl : static drop of the grid with the macro powers alone
# ============================================================================

# Macro powers are the specification's: 1.5 mW per 64x21 and 2.5 mW per
# larger macro, at the slow corner's 0.63 V.  Each rail is fed at sites
# 50 um apart, each site a 16 um pad whose grid points under it are all
# sources.  VDD sites start a quarter pitch and VSS sites three quarters
# of a pitch from the die corner, and no site lies over the framer's notch.

# One slow-corner Liberty sets the command units (ps, fF, kohm)
define_corners slow
read_liberty -corner slow $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_db $::env(ULBF_ODB)

set block   [ord::get_db_block]
set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
set voltage 0.63
set limit   3.0
set pitch   50.0
set pad     16.0

# The platform's RC settings give M8 and M9 no resistance. Both drop runs
# of the flow take the platform's extraction rules for them (8.4e-3 and
# 8.9e-3 kohm per um at 40 nm width). Sign-off's IR check reads its own.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# ----------------------------------------------------------------------------
# Macro powers
# ----------------------------------------------------------------------------

set total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -- $master {
    fakeram7_64x21  { set power 0.0015 }
    fakeram_256x64  { set power 0.0025 }
    fakeram7_128x64 { set power 0.0025 }
    default         { continue }
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power -corner slow
  set total [expr {$total + $power}]
}
puts [format "macro power: %.1f mW" [expr {1000 * $total}]]

# ----------------------------------------------------------------------------
# Feed sites
# ----------------------------------------------------------------------------

set die     [$block getDieArea]
set die_x0  [expr {[$die xMin] / double($dbu)}]
set die_y0  [expr {[$die yMin] / double($dbu)}]
set die_x1  [expr {[$die xMax] / double($dbu)}]
set die_y1  [expr {[$die yMax] / double($dbu)}]
set notch   [[lindex [$block getObstructions] 0] getBBox]
set notch_x [expr {[$notch xMin] / double($dbu)}]
set notch_y [expr {[$notch yMin] / double($dbu)}]

set build [file dirname $::env(ULBF_ODB)]
foreach {net offset} {VDD 0.25 VSS 0.75} {
  set file  "$build/ir_early_$net.vsrc"
  set sites [open $file w]
  set count 0
  for {set x [expr {$die_x0 + $offset * $pitch}]} {$x < $die_x1 - $pad / 2} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$die_y0 + $offset * $pitch}]} {$y < $die_y1 - $pad / 2} {set y [expr {$y + $pitch}]} {
      if {$x + $pad / 2 > $notch_x && $y + $pad / 2 > $notch_y} {
        continue
      }
      puts $sites [format "%.3f,%.3f,%.3f,%.3f" $x $y $pad [expr {$net eq "VDD" ? $voltage : 0.0}]]
      incr count
    }
  }
  close $sites
  puts "$net: $count feed sites in $file"
}

# ----------------------------------------------------------------------------
# Analysis per rail
# ----------------------------------------------------------------------------

set failed 0
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $voltage : 0.0}] -corner slow
  analyze_power_grid -net $net -corner slow -vsrc "$build/ir_early_$net.vsrc" \
    -voltage_file "$build/ir_early_$net.csv"
}
