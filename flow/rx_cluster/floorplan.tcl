# Receive cluster top floorplan: the tile row across the middle, each lane's SRAM north of its tile,
# lane inputs on the south edge and flits on the north edge of every lane column
source flow/common/stage.tcl
source flow/common/pins.tcl
source flow/rx_cluster/settings.tcl
open_stage netlist

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# Macros of the netlist
proc masters_of {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $name} {
            lappend found $inst
        }
    }
    return $found
}
set tiles [masters_of dec_tile]
set srams [masters_of fakeram7_64x256]
set lanes [llength $tiles]
if {$lanes == 0 || [llength $srams] != $lanes} {
    error "floorplan: $lanes tiles and [llength $srams] SRAMs in the netlist"
}
set tile_master [[lindex $tiles 0] getMaster]
set sram_master [[lindex $srams 0] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# Placement grid of the macros
# A tile's pins and tracks were made on its own M1 to M5 grid and rows, so it goes where that grid
# meets the top's: x on the least common multiple of the site width and the vertical pitches, y on
# that of the row height and the horizontal pitches.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
proc lcm {a b} {
    set x $a
    set y $b
    while {$y != 0} {
        set t [expr {$x % $y}]
        set x $y
        set y $t
    }
    return [expr {$a / $x * $b}]
}
set x_step $site_width
set y_step $row_height
foreach name {M1 M2 M3 M4 M5} {
    set layer [$tech findLayer $name]
    if {[$layer getDirection] eq "VERTICAL"} {
        set x_step [lcm $x_step [$layer getPitchX]]
    } else {
        set y_step [lcm $y_step [$layer getPitchY]]
    }
}
set x_step [expr {$x_step / double($dbu)}]
set y_step [expr {$y_step / double($dbu)}]
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}
proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Lane pitch
set lane_pitch [snap_up [expr {max($tile_width + $CHANNEL_WIDTH, $sram_width + $SRAM_PIN_ESCAPE)}] $x_step]
set channel [expr {$lane_pitch - $tile_width}]

# Register block strip at the west end, from its cell area at a low utilization over the core height
set register_area 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match lane* $name] || [string match u_pass.* $name] || [[$inst getMaster] isBlock]} {
        continue
    }
    set master [$inst getMaster]
    set register_area [expr {$register_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set row_length [expr {$lanes * $lane_pitch + $channel + 2 * $CORE_MARGIN}]
set register_strip [expr {$register_area * 100 / $REGISTER_UTILIZATION / ($row_length / 2)}]
set register_strip [snap_up [expr {max($REGISTER_STRIP_MIN, $register_strip)}] $x_step]

# Die, 2:1 with the long edges north and south
set die_width [snap_up [expr {$row_length + $register_strip}] $x_step]
set die_height [snap [expr {$die_width / 2}] [expr {$row_height / double($dbu)}]]
set core [list $CORE_MARGIN $CORE_MARGIN [expr {$die_width - $CORE_MARGIN}] [expr {$die_height - $CORE_MARGIN}]]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] -core_area $core
source $platform/openRoad/make_tracks.tcl

# Bands: what the tile and the SRAM leave of the core height is shared equally by the south band,
# the gap between the tile and the SRAM, and the north band above the SRAM
set core_height [expr {$die_height - 2 * $CORE_MARGIN}]
set band [expr {($core_height - $tile_height - $sram_height) / 3}]
set tile_y [snap [expr {$CORE_MARGIN + $band}] $y_step]
set sram_y [snap [expr {$tile_y + $tile_height + $band}] $y_step]
set first_tile_x [expr {$CORE_MARGIN + $register_strip + $channel}]

puts [format "floorplan: %d lanes, tile %.3f x %.3f um, SRAM %.3f x %.3f um, grid %.3f x %.3f um" \
    $lanes $tile_width $tile_height $sram_width $sram_height $x_step $y_step]
puts [format "floorplan: lane pitch %.3f um, channel %.3f um, register strip %.3f um (%.0f um2 of cells)" \
    $lane_pitch $channel $register_strip $register_area]
puts [format "floorplan: die %.3f x %.3f um, south band %.2f um, tile row at y %.3f, SRAMs at y %.3f, north band %.2f um" \
    $die_width $die_height [expr {$tile_y - $CORE_MARGIN}] $tile_y $sram_y \
    [expr {$die_height - $CORE_MARGIN - $sram_y - $sram_height}]]

source flow/rx_cluster/macros.tcl

# Taps and end caps, with the rows cut around the macros by the halo
tapcell -distance $TAPCELL_DISTANCE -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO

source flow/rx_cluster/pins.tcl

save_stage floorplan
write_def $out/floorplan.def
