# Ortanique-HSC taps and power grid

source flow/settings.tcl
read_stage 1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Taps
# Cut the rows a halo away from each macro and tap what is left
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# Supply nets
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^vccd1$} -power
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Core grid
# Rails on met1 under the rows, upright straps on met4 and level straps on met5 to the die edges
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 50.0 -offset 25.0
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 50.0 -offset 25.0 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grid
# Join each macro's met4 supply ring to the met5 straps that cross it
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -halo 2.0 -voltage_domains CORE
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -dont_add_pins

# Supply pins
# Make a pin of each met5 strap end at the west and east die edges, where the payload top continues the straps
set die [$block getDieArea]
set pin_length [expr {round(10.0 * $dbu)}]
foreach net_name {VPWR VGND} {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
    set count 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            foreach {edge x0 x1} [list west [$die xMin] [expr {[$die xMin] + $pin_length}] \
                                       east [expr {[$die xMax] - $pin_length}] [$die xMax]] {
                if {[$box xMin] > $x0 || [$box xMax] < $x1} continue
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [$box getTechLayer] $x0 [$box yMin] $x1 [$box yMax]
                $bpin setPlacementStatus FIRM
                incr count
            }
        }
    }
    puts "flow: $net_name has $count pins at the met5 strap ends"
    if {$count == 0} {
        error "flow: $net_name has no met5 strap at the die edges"
    }
}

# Check the grid
foreach net_name {VPWR VGND} {
    check_power_grid -net $net_name
}

write_stage 2_power
