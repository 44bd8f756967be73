# Layout picture

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set def $::env(PICTURE_DEF)
set image $::env(PICTURE_IMAGE)
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef
read_lef build/grade/runtime/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef build/grade/runtime/sky130_sram_1kbyte_1rw1r_8x1024_8.lef
read_def $def

# Show cells, macros and pins, without the supply grid and the taps
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible false

# Show the signal and clock wires of a routed design, without the supply grid
if {[info exists ::env(PICTURE_ROUTING)] && $::env(PICTURE_ROUTING)} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
}
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Detailed view" visible true

# Highlight the instances whose names match any of the given patterns
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
    foreach pattern $::env(PICTURE_HIGHLIGHT) {
        select -type Inst -name $pattern -highlight 0
    }
}

# Draw the whole die, or the given area in um
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
if {[info exists ::env(PICTURE_AREA)]} { set area $::env(PICTURE_AREA) }
set width 720
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }
save_image -area $area -width $width $image
puts "picture: wrote $image"
