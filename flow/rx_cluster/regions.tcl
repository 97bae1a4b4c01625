# Fences of the port registers and the register block, sourced by global placement
# They are made after the scan swap, which gives the flops new instances outside any group.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc instances_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc fence {name insts x0 y0 x1 y1} {
    global dbu
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "regions: %s, %d cells in %.2f x %.2f um at (%.2f, %.2f)" $name [llength $insts] \
        [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
}

# Port register rows along the north and south edges
# Each pass-through bit's two flops lie on one straight line from its pass_in pin to its pass_out pin,
# and every place along that line gives the same wire length, so the placer alone could leave them
# anywhere in between. The rx port registers were drawn into the channels by the aligner, whose output
# also feeds the SRAM in the north band. Fences along the edges hold the first pass-through stage and
# the flit port registers next to the north pins, and the second stage and the rx port registers next
# to the south pins. Each fence has the rows that its flops fill to PORT_FENCE_DENSITY.
set core [$block getCoreArea]
set north_flops [concat [instances_matching "u_pass.pass_bit*.u_stage1"] \
    [instances_matching "lane*.u_back.u_deframer.flit_*_q*"]]
set south_flops [concat [instances_matching "u_pass.pass_bit*.u_stage2"] \
    [instances_matching "lane*.u_front.rx_*_q*"]]
set flop_area 0.0
foreach flop [concat $north_flops $south_flops] {
    set master [$flop getMaster]
    set flop_area [expr {$flop_area + double([$master getWidth]) * [$master getHeight]}]
}
set rows [expr {int(ceil($flop_area / 2 / $PORT_FENCE_DENSITY / [$core dx] / $row_height))}]
set edge_height [expr {$rows * $row_height}]
set south_top [expr {[$core yMin] + $edge_height}]
set north_bottom [expr {[$core yMax] - $edge_height}]
fence north_ports $north_flops [$core xMin] $north_bottom [$core xMax] [$core yMax]
fence south_ports $south_flops [$core xMin] [$core yMin] [$core xMax] $south_top

# Register block in the west strip, next to its port
# Its fan-out to every lane would otherwise draw it towards the middle of the row, away from the
# register port and with a long reg_clk tree. The core side of the crossings stays free.
set register_block [concat [instances_matching "u_regs.*"] [instances_matching "u_reg_reset.*"]]
set tile_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dec_tile"} {
        lappend tile_spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set tile_spans [lsort -integer -index 0 $tile_spans]
set channel [expr {[lindex $tile_spans 1 0] - [lindex $tile_spans 0 1]}]
set strip_east [expr {[lindex $tile_spans 0 0] - $channel}]
fence register_block $register_block [$core xMin] $south_top $strip_east $north_bottom
