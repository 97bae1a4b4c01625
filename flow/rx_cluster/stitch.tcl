# Receive cluster top scan chains, stitched by location after placement
source flow/common/stage.tcl
source flow/common/stitch.tcl
source flow/rx_cluster/settings.tcl
open_stage placed

set block [ord::get_db_block]

# Tile chains as links of the top's chains
# Each tile's four chains are spliced in whole, with the lengths that the tile's own stitching
# reported where it has run.
set tile_lengths [lrepeat 4 $TILE_CHAIN_LENGTH]
if {[file exists build/dec_tile/scan_chains.txt]} {
    set file [open build/dec_tile/scan_chains.txt]
    set tile_lengths [lmap line [split [string trim [read $file]] \n] {lindex $line 2}]
    close $file
}
set tile_links {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dec_tile"} {
        continue
    }
    for {set chain 0} {$chain < [llength $tile_lengths]} {incr chain} {
        lappend tile_links [list [$inst getName] "scan_in\[$chain\]" "scan_out\[$chain\]" clk [lindex $tile_lengths $chain]]
    }
}

# Chains in vertical bands, so that each stays within a lane column
set chains [stitch_scan_chains scan_in scan_out scan_en $out/scan_chains.txt -max_length $SCAN_MAX_LENGTH \
    -first_stage {\.u_stage1$} -bands vertical -blocks $tile_links]
puts "stitch: $chains chains, [buffer_scan_enable scan_en] scan enable buffers"

# Chain ends on M6 and M7
# A chain's ends run to the test ports on the east edge, across the die from the western columns,
# so they are given the upper layers, whose lower resistance the repair below then counts on.
set end_nets {}
foreach bterm [$block getBTerms] {
    if {![string match {scan_in\[*} [$bterm getName]] && ![string match {scan_out\[*} [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    lappend end_nets [$net getName]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match scan_*_buffer_* [$inst getName]]} {
            foreach pin [$inst getITerms] {
                if {[$pin getNet] ne "NULL" && [$pin getNet] ne $net && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
                    lappend end_nets [[$pin getNet] getName]
                }
            }
        }
    }
}
set_net_routing -layers M6-M7 [get_nets $end_nets]
puts "stitch: [llength $end_nets] chain end nets on M6 and M7"

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

save_stage stitched
