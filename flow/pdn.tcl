# ============================================================================
# pdn.tcl : power grid from M1 rails to M9 pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M5 straps repeat every 5.4 um, less than the 5.51 um width of the
# narrowest macro, so a VDD and a VSS strap cross every macro's M4 rails.
# M8 and M9 carry the current from the feed sites, 50 um apart per rail,
# and the M9 straps are the block's supply pins.  Strap widths and pitches
# of M5, M6, M8 and M9 come from the early drop run (runs/ir_early.rst).
#
# M6 and M8 both run east-west, so vertical M7 straps join them.  Direct
# M5-to-M8 via stacks left 1.6 um tall M6 pads over the deck's 0.64 um
# width limit and M7 pads short of the V7 enclosure (368 markers in the
# first routed run).  The M7 straps take a width from the layer's width
# table (0.544 um) and the 5.4 um pitch of M5 and M6; global routing used
# under 1% of M7 for signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4  -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 6.4  -offset 1.6
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 6.4  -offset 1.6

# The default via arrays break the deck's cut spacing above M6 (V6 and V7
# cuts need 45 nm), so the cut pitch is given for V6, V7 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Macros stand only in R0, MY, MX or R180, where their M4 rails run
# east-west under the M5 straps.
#
# The weight macros (64x21) draw the most current for their size, about
# 4.9 mW each on the workload.  With M5 straps alone over them, each took
# its whole current through the one M6 strap that crossed its M5 straps,
# and the drop analysis of run 11 read 21.4 mV at the worst of them (the
# rest of the block: 9.4 mV).  Their own grid repeats M6 and M7 at about
# half the core pitch and widens M5 to the core width, which gives every
# M5 strap several exits upward.  On run 11's routed database that
# grid read 10.9 mV (VDD) and 8.2 mV (VSS), against 21.4 and 15.7.
define_pdn_grid -name weights -voltage_domains CORE -macro -cells fakeram7_64x21 \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe  -grid weights -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe  -grid weights -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_stripe  -grid weights -layer M7 -width 0.544 -spacing 0.096 -pitch 2.7  -offset 0.5
add_pdn_connect -grid weights -layers {M4 M5}
add_pdn_connect -grid weights -layers {M5 M6}
add_pdn_connect -grid weights -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid weights -layers {M7 M8} -cut_pitch 0.078

# Extra M5 straps every 2.16 um over the other macros put two or more
# straps a rail across each of their M4 rails
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_stripe  -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch 0.078
