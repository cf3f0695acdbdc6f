read_db $::env(OUT_DIR)/3_3_place.odb

# cells, macros, keep-out and pins, without the grid
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Blockages/*" visible true
    gui::set_display_controls "Layers/*" visible true
    gui::fit
    save_image -width 900 $::env(IMAGE)
} false
