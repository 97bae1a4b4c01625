# Tiles and SRAMs of the lane columns, sourced by the floorplan
# Each column is a channel followed by its tile, so a lane's write data climb its own channel to the
# SRAM's pins. The SRAM stands over the east part of its tile with its pin edge facing west, where
# the lane's back end sits.

proc lane_of {inst} {
    if {![regexp {^lane\\?\[(\d+)} [$inst getName] -> lane]} {
        error "macros: [$inst getName] is in no lane"
    }
    return $lane
}

proc fix_macro {inst x y} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

foreach tile $tiles {
    set x [snap [expr {$first_tile_x + [lane_of $tile] * $lane_pitch}] $x_step]
    fix_macro $tile $x $tile_y
    set tile_of([lane_of $tile]) $tile
}

foreach sram $srams {
    set tile $tile_of([lane_of $sram])
    set tile_east [expr {[[$tile getBBox] xMax] / double($dbu)}]
    set x [expr {floor(($tile_east - $sram_width) / $x_step) * $x_step}]
    fix_macro $sram $x $sram_y
}
