# -----------------------------------------------------------------------------
# picture.tcl
# Layout picture of a level's database
# -----------------------------------------------------------------------------

# Qt writes the image only with an absolute path, so the make target passes
# one, and the area is the die because the default view is empty offscreen.
source flow/common.tcl

read_lefs
read_db $::env(PICTURE_DB)

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
save_image -area [ord::get_die_area] -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)

# A second picture with the global router's congestion map, where the
# database holds global routes
if {[info exists ::env(PICTURE_CONGESTION)]} {
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -area [ord::get_die_area] -width $::env(PICTURE_WIDTH) $::env(PICTURE_CONGESTION)
}
