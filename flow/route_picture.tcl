# ============================================================================
# route_picture.tcl   Layout picture of the routed design
# ============================================================================

# Runs in the GUI on an offscreen display; fill cells and supply nets are
# hidden so that the signal routing shows.
read_db $::env(OUT_DIR)/10_final.odb
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::set_display_controls "Nets/Power"             visible false
gui::set_display_controls "Nets/Ground"            visible false
gui::set_display_controls "Instances/Physical/*"   visible false
gui::set_display_controls "Misc/Scale bar"         visible true
save_image -area $area -width 560 $::env(OUT_DIR)/reports/route.png
exit
