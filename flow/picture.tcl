# ============================================================================
# picture.tcl         Layout picture of the placed design
# ============================================================================

# Runs in the GUI on an offscreen display, which alone can hide the supply
# nets; save_image needs the area given there.
read_db $::env(OUT_DIR)/7_place.odb
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::set_display_controls "Nets/Power"             visible false
gui::set_display_controls "Nets/Ground"            visible false
gui::set_display_controls "Instances/Physical/*"   visible false
gui::set_display_controls "Misc/Scale bar"         visible true
save_image -area $area -width 1600 $::env(OUT_DIR)/reports/placement.png
exit
