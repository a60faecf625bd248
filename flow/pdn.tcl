# ==============================================================================
# pdn.tcl : well taps and power grid of orw_engine
# ==============================================================================

source [file dirname [info script]]/common.tcl

load_stage floorplan

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Well taps
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $row_halo

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

add_global_connection -net $power_net  -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net  -pin_pattern {^VPB$}
add_global_connection -net $power_net  -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# met1 rails, met4 straps north to south, met5 straps east to west. The met5
# straps run out to the die edge, where the chip grid joins them.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap4_width -pitch $strap4_pitch -offset $strap4_offset
add_pdn_stripe -grid core_grid -layer met5 -width $strap5_width -pitch $strap5_pitch -offset $strap5_offset \
    -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The met5 straps cross each SRAM and drop onto its met4 supply ring.
define_pdn_grid -name sram_grid -macro -default -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen -dont_add_pins

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

# One pin at each end of every met5 strap, on the west and east die edges.
set die      [$block getDieArea]
set met5     [[$block getTech] findLayer met5]
set length   [expr {round($supply_pin_length * $dbu)}]
set pin_count 0
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $met5 || [$box isVia]} continue
            if {[$box xMin] == [$die xMin]} {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $met5 [$box xMin] [$box yMin] [expr {[$box xMin] + $length}] [$box yMax]
                $bpin setPlacementStatus FIRM
                incr pin_count
            }
            if {[$box xMax] == [$die xMax]} {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $met5 [expr {[$box xMax] - $length}] [$box yMin] [$box xMax] [$box yMax]
                $bpin setPlacementStatus FIRM
                incr pin_count
            }
        }
    }
}
puts "supply pins: $pin_count"
if {$pin_count == 0} {
    error "pdn: no met5 strap reaches the die edge"
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_power_grid -net $power_net -floorplanning
check_power_grid -net $ground_net -floorplanning

save_stage pdn
