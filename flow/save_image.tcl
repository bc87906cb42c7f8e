# ============================================================================
# save_image.tcl : picture of the placed block for the run records
# ============================================================================

read_db $::env(ULBF_ODB)

# Cells, macros and blockages only, without the grid or wires.  The GUI
# starts offscreen, runs the script and closes again.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Layers/M1" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  if {[info exists ::env(ULBF_IMAGE_WIRES)]} {
    foreach layer {M2 M3 M4 M5 M6 M7} {
      gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
  }
  save_image -width 800 $::env(ULBF_IMAGE)
} false
