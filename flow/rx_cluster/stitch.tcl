# Receive cluster top scan chains, stitched by location after placement
source flow/common/stage.tcl
source flow/common/stitch.tcl
source flow/rx_cluster/settings.tcl
open_stage placed

set block [ord::get_db_block]

# Tile chains at the heads of the top's chains
# The RTL wires each tile's chain k to the ports scan_in[4*l+k], so the tile's scan inputs keep their
# nets and each tile chain starts the top chain of its port. The top's own flops of the same clock follow
# the tiles' chain ends in lane order, and the chains left over take the rest in full.
set tile_lengths [lrepeat 4 $TILE_CHAIN_LENGTH]
if {[file exists build/dec_tile/scan_chains.txt]} {
    set file [open build/dec_tile/scan_chains.txt]
    set tile_lengths [lmap line [split [string trim [read $file]] \n] {lindex $line 2}]
    close $file
}
set tiles_per_lane [llength $tile_lengths]
set heads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dec_tile"} {
        continue
    }
    regexp {lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
    set west_edge [[$inst getBBox] xMin]
    set lane_heads {}
    for {set chain 0} {$chain < $tiles_per_lane} {incr chain} {
        set port [expr {$tiles_per_lane * $lane + $chain}]
        lappend lane_heads [list $port $west_edge $inst $chain [lindex $tile_lengths $chain]]
    }
    lappend heads [list $west_edge $lane_heads]
}
set heads [lsort -integer -index 0 $heads]

# Top scan flops by clock
set links {}
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    set qn [$inst findITerm QN]
    if {$si eq "NULL" || $qn eq "NULL"} {
        continue
    }
    lassign [scan_center $inst] x y
    lappend links [list [$inst getName] $x $y [scan_clock_port [$inst findITerm CLK]] 1 $si $qn]
}
set clocks [lsort -unique [lmap link $links {lindex $link 3}]]
if {"-" in $clocks} {
    error "scan flops with no clock port"
}

# Serpentine order in vertical bands, with each synchronizer's first stage right before the flop that
# it feeds, so that no chain ends on a first stage
proc serpentine_order {links} {
    set order [scan_serpentine $links [scan_band $links] 1]
    set moved {}
    foreach link $order {
        if {[regexp {\.u_stage1$} [lindex $link 0]]} {
            foreach pin [[[lindex $link 6] getNet] getITerms] {
                if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "D"} {
                    dict set moved [[$pin getInst] getName] $link
                }
            }
        }
    }
    set moved_names [lmap link [dict values $moved] {lindex $link 0}]
    set placed {}
    foreach link $order {
        if {[lindex $link 0] in $moved_names} {
            continue
        }
        if {[dict exists $moved [lindex $link 0]]} {
            lappend placed [dict get $moved [lindex $link 0]]
        }
        lappend placed $link
    }
    return $placed
}

# Chain plan: {port clock head members}, the tiles' clock first
set inputs [scan_port_bits $block scan_in]
set outputs [scan_port_bits $block scan_out]
set tile_clock clk
set other_clocks [lsearch -all -inline -not -exact $clocks $tile_clock]
set free_ports [lrange [lsort -integer [lmap bit $inputs {regexp {\[(\d+)\]} [$bit getName] -> n; set n}]] [expr {$tiles_per_lane * [llength $heads]}] end]
if {[llength $free_ports] < [llength $other_clocks]} {
    error "scan: [llength $free_ports] ports left for [llength $other_clocks] other clocks"
}
set tile_free [lrange $free_ports 0 end-[llength $other_clocks]]
set other_ports [lrange $free_ports end-[expr {[llength $other_clocks] - 1}] end]

set order [serpentine_order [lsearch -all -inline -exact -index 3 $links $tile_clock]]
set tile_total 0
set head_count 0
foreach lane $heads {
    foreach head [lindex $lane 1] {
        incr tile_total [lindex $head 4]
        incr head_count
    }
}
set chain_count [expr {$head_count + [llength $tile_free]}]
set target [expr {double([llength $order] + $tile_total) / $chain_count}]

# Sequence of chains west to east: a free chain goes in wherever the flops west of a lane's column
# run ahead of the chains so far by more than half a chain
set sequence {}
set assigned 0.0
set free_left $tile_free
foreach lane $heads {
    lassign $lane west_edge lane_heads
    set west [llength [lmap link $order {expr {[lindex $link 1] < $west_edge ? 1 : [continue]}}]]
    while {[llength $free_left] > 0 && $west - $assigned > $target / 2} {
        lappend sequence [list [lindex $free_left 0] {} $target]
        set free_left [lrange $free_left 1 end]
        set assigned [expr {$assigned + $target}]
    }
    foreach head $lane_heads {
        set share [expr {$target - [lindex $head 4]}]
        lappend sequence [list [lindex $head 0] $head $share]
        set assigned [expr {$assigned + $share}]
    }
}
foreach port $free_left {
    lappend sequence [list $port {} $target]
}

# Members of each chain, in order
set chains {}
set index 0
set share_end 0.0
foreach entry $sequence {
    lassign $entry port head share
    set share_end [expr {$share_end + $share}]
    set members {}
    while {$index < [llength $order] && ($index < round($share_end) || $entry eq [lindex $sequence end])} {
        lappend members [lindex $order $index]
        incr index
    }
    set last [lindex $members end]
    if {[regexp {\.u_stage1$} [lindex $last 0]] && [llength $members] > 1} {
        set members [lreplace $members end-1 end $last [lindex $members end-1]]
    }
    lappend chains [list $port $tile_clock $head $members]
}
# The register block's chain must not end on a synchronizer's first stage either: one whose output
# reaches its second stage through an inverter is not moved ahead of it, and the register chain ended
# on such stages of lanes 1 and 2 in turn, which sign-off's crossing check refused. Its last flop that
# is no first stage goes to its end.
foreach clock $other_clocks port $other_ports {
    set members [serpentine_order [lsearch -all -inline -exact -index 3 $links $clock]]
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
        if {![regexp {\.u_stage1$} [lindex $members $index 0]]} {
            break
        }
    }
    if {$index >= 0} {
        set last [lindex $members $index]
        set members [concat [lreplace $members $index $index] [list $last]]
    }
    lappend chains [list $port $clock {} $members]
}

# Wiring: a tile chain keeps its input net from the port, a free chain gets a buffer at its port
proc port_bit {block bus index} {
    $block findBTerm "$bus\[$index\]"
}
set channel [open $out/scan_chains.txt w]
foreach chain [lsort -integer -index 0 $chains] {
    lassign $chain port clock head members
    set length 0
    if {$head ne {}} {
        lassign $head -> -> inst tile_chain tile_length
        set out_iterm [$inst findITerm "scan_out\[$tile_chain\]"]
        set net [$out_iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
            scan_free_net $net
            set net "NULL"
        }
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_link_tile_$port]
            $out_iterm connect $net
        }
        set length $tile_length
    } else {
        set input [port_bit $block scan_in $port]
        lassign [scan_pin_location $input] x y
        set buffer [scan_buffer $block BUFx2_ASAP7_75t_R scan_input_buffer_$port $x $y]
        [$buffer findITerm A] connect [$input getNet]
        set net [odb::dbNet_create $block scan_input_$port]
        [$buffer findITerm Y] connect $net
    }
    foreach link $members {
        lassign $link name x y -> weight in_iterm out_iterm
        $in_iterm disconnect
        $in_iterm connect $net
        set net [$out_iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_link_$name]
            $out_iterm connect $net
        }
        incr length $weight
    }

    set output [port_bit $block scan_out $port]
    set port_net [$output getNet]
    scan_free_net $port_net
    lassign [scan_pin_location $output] x y
    set buffer [scan_buffer $block BUFx2_ASAP7_75t_R scan_output_buffer_$port $x $y]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    puts $channel "scan_in\[$port\] $clock $length"
}
close $channel
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "stitch: [llength $chains] chains, [buffer_scan_enable scan_en] scan enable buffers"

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
