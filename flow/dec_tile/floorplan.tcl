# Decoder tile floorplan: a column as wide as the lane pitch allows, beats in at the south edge and
# error beats out at the north edge, bit i of both at the same x
source flow/common/stage.tcl
source flow/common/pins.tcl
source flow/dec_tile/settings.tcl
open_stage netlist

# Core from the synthesized cell area
set block [ord::get_db_block]
set unit [expr {double([$block getDefUnits])}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($unit * $unit)}]
}
set row_height 0.27
set site_width 0.054
set sites [expr {int(($TILE_WIDTH - 2 * $CORE_MARGIN_X) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set rows [expr {int(ceil($cell_area * 100 / $CORE_UTILIZATION / $core_width / $row_height))}]
set tile_height [expr {$rows * $row_height + 2 * $CORE_MARGIN_Y}]
puts [format "tile: %.1f um2 of cells, %d rows of %d sites, die %.3f x %.3f um" \
    $cell_area $rows $sites $TILE_WIDTH $tile_height]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $TILE_WIDTH $tile_height] \
    -core_area [list $CORE_MARGIN_X $CORE_MARGIN_Y \
        [expr {$CORE_MARGIN_X + $core_width}] [expr {$tile_height - $CORE_MARGIN_Y}]]
source $platform/openRoad/make_tracks.tcl

# Beats and controls on the south edge, results on the north edge
# Ninety slots on each edge: data bits 79 to 40 on the west, the controls in the middle, bits 39 to 0
# on the east. The clock and reset sit in the middle, where the top's trunk taps the lane column.
set south [concat [bus_bits in_data 79 40] \
    {"" "" in_valid in_first clk rst_n clock_enable "" "" ""} \
    [bus_bits in_data 39 0]]
set north [concat [bus_bits out_error 79 40] \
    {out_valid out_first status_valid status_early status_uncorrectable} [bus_bits status_count 3 0] {""} \
    [bus_bits out_error 39 0]]
place_edge_pins bottom M5 $south
place_edge_pins top M5 $north

# Test ports on the east edge, where the top's scan routing runs
set east [concat {scan_en test_mode} [bus_bits scan_in 3 0] [bus_bits scan_out 3 0]]
place_edge_pins right M4 $east

# Taps and end caps
tapcell -distance $TAPCELL_DISTANCE -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

save_stage floorplan
write_def $out/floorplan.def
