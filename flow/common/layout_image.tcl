# ============================================================================
# layout_image.tcl : routed layout picture of a final database
# ============================================================================
# Any error still ends the session, which would otherwise wait in the GUI.
set failed [catch {
  read_db $::env(IMAGE_BUILD)/final.odb

  gui::set_display_controls "Nets/*"                  visible true
  gui::set_display_controls "Layers/*"                visible false
  foreach layer $::env(IMAGE_LAYERS) {
    gui::set_display_controls "Layers/$layer"         visible true
  }
  gui::set_display_controls "Instances/Physical/*"    visible false
  gui::set_display_controls "Misc/Instances/names"    visible false

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -width $::env(IMAGE_WIDTH) $::env(IMAGE_BUILD)/reports/final.png
} message]
if {$failed} {
  puts stderr "layout_image.tcl: $message"
  exit 1
}
exit
