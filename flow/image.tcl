read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells, macros and signal routing over the bare core, without the grid that
# would cover them. IMAGE_WIDTH, where given, sets the width in pixels, and
# IMAGE_HIGHLIGHT marks the instances whose names match it, over the
# placement alone, and IMAGE_EDIT_NETS the nets whose names match it in a
# second colour, with the instances that they join.
proc draw_layout {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    if {[info exists ::env(IMAGE_HIGHLIGHT)]} {
        # marked cells show only over the placement, without the routing
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Shape Types/Routing/*" visible false
        select -type Inst -name $::env(IMAGE_HIGHLIGHT) -highlight 0
    }
    if {[info exists ::env(IMAGE_EDIT_NETS)]} {
        select -type Net -name $::env(IMAGE_EDIT_NETS) -highlight 1
    }
    if {[info exists ::env(IMAGE_WIDTH)]} {
        save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
    } else {
        set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
        save_image -resolution [expr {$height / 900.0}] $::env(IMAGE_FILE)
    }
}

gui::show draw_layout false
