# Layout picture of a database for runs/ and the README
# openroad -no_init -exit scripts/layout_picture.tcl under xvfb-run, with the
# flow's environment and PICTURE_ODB and PICTURE_PNG set

source $::env(PROJECT_DIR)/flow/common.tcl
read_db $::env(PICTURE_ODB)

# macros, pins and the cell density map, no wires
set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}
gui::show "$view; save_image -width 600 $::env(PICTURE_PNG)" false
