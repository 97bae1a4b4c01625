# Pins of the top, sourced by the floorplan
# North and south pins go on M5 and M7 tracks. A track is taken with both its neighbours, so pins on
# one layer never stand closer than two pitches.

set die_box [$block getDieArea]
set edge_y(south) [expr {[$die_box yMin] / double($dbu)}]
set edge_y(north) [expr {[$die_box yMax] / double($dbu)}]
foreach layer {M5 M7} {
    set tracks($layer) [[$block findTrackGrid [$tech findLayer $layer]] getGridX]
}

proc ports_of {bus} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^$bus\\\[\\d+\\\]\$" [$bterm getName]]} {
            lappend ports [$bterm getName]
        }
    }
    return $ports
}

# Puts a pin on the free track of its layer nearest to x, searching no further than low and high
proc place_on_track {name layer edges x low high} {
    global tracks taken edge_y dbu tech
    set grid $tracks($layer)
    set target [expr {round($x * $dbu)}]
    set nearest [lsearch -sorted -integer -bisect $grid $target]
    for {set step 0} {$step < [llength $grid]} {incr step} {
        foreach index [list [expr {$nearest + $step}] [expr {$nearest - $step}]] {
            if {$index < 0 || $index >= [llength $grid]} {
                continue
            }
            set track_x [expr {[lindex $grid $index] / double($dbu)}]
            if {$track_x < $low || $track_x > $high} {
                continue
            }
            set free 1
            foreach edge $edges {
                foreach neighbour [list [expr {$index - 1}] $index [expr {$index + 1}]] {
                    if {[info exists taken($edge,$layer,$neighbour)]} {
                        set free 0
                    }
                }
            }
            if {!$free} {
                continue
            }
            set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
            foreach edge $edges {
                set taken($edge,$layer,$index) 1
                set port [lindex $name [lsearch $edges $edge]]
                place_pin -pin_name $port -layer $layer -location [list $track_x $edge_y($edge)] \
                    -pin_size [list $width [expr {8 * $width}]] -force_to_die_boundary
            }
            return $track_x
        }
    }
    error "pins: no free $layer track for $name between $low and $high um"
}

# Pass-through bits, spread evenly over the width, each bit's two ends at the same x
set pass_width [llength [ports_of pass_in]]
set die_width_um [expr {([$die_box xMax] - [$die_box xMin]) / double($dbu)}]
for {set i 0} {$i < $pass_width} {incr i} {
    set x [expr {($i + 0.5) * $die_width_um / $pass_width}]
    set layer [expr {$i % 2 ? "M5" : "M7"}]
    place_on_track [list "pass_in\[$i\]" "pass_out\[$i\]"] $layer {north south} $x 0 $die_width_um
}

# Core clock and reset at the middle of the south edge
set middle [expr {$die_width_um / 2}]
place_on_track clk M7 south $middle 0 $die_width_um
place_on_track rst_n M5 south $middle 0 $die_width_um

# Lane pins under and above the lane's tile, in the tile's own order of bits
set rx_width [expr {[llength [ports_of rx_data]] / $lanes}]
set flit_width [expr {[llength [ports_of flit_data]] / $lanes}]
set header_width [expr {[llength [ports_of flit_header]] / $lanes}]
foreach tile $tiles {
    set l [lane_of $tile]
    set west [expr {[[$tile getBBox] xMin] / double($dbu)}]
    set east [expr {[[$tile getBBox] xMax] / double($dbu)}]
    set base [expr {$l * $rx_width}]
    set south [concat [bus_bits rx_data [expr {$base + $rx_width - 1}] [expr {$base + $rx_width / 2}]] \
        [list "rx_valid\[$l\]"] \
        [bus_bits rx_data [expr {$base + $rx_width / 2 - 1}] $base]]
    set base [expr {$l * $flit_width}]
    set header [expr {$l * $header_width}]
    set north [concat [bus_bits flit_data [expr {$base + $flit_width - 1}] [expr {$base + $flit_width / 2}]] \
        [list "flit_valid\[$l\]" "flit_sof\[$l\]" "flit_uncorrectable\[$l\]"] \
        [bus_bits flit_header [expr {$header + $header_width - 1}] $header] \
        [bus_bits flit_data [expr {$base + $flit_width / 2 - 1}] $base]]
    foreach edge {south north} {
        set names [set $edge]
        set spacing [expr {($east - $west) / [llength $names]}]
        set k 0
        foreach name $names {
            set layer [expr {$k % 2 ? "M7" : "M5"}]
            place_on_track $name $layer $edge [expr {$west + ($k + 0.5) * $spacing}] $west $east
            incr k
        }
    }
}

# Register port on the middle half of the west edge, inputs on M4 and outputs on M6
proc whole_bus {bus} {
    return [bus_bits $bus [expr {[llength [ports_of $bus]] - 1}] 0]
}
set register_inputs [concat reg_clk reg_rst_n reg_req reg_write [whole_bus reg_addr] [whole_bus reg_wdata]]
set register_outputs [concat reg_ack [whole_bus reg_rdata]]
foreach {layer names} [list M4 $register_inputs M6 $register_outputs] {
    set padding [lrepeat [expr {[llength $names] / 2}] ""]
    place_edge_pins left $layer [concat $padding $names $padding]
}

# Scan ports of the tiles' chains on the south edge, in the channel east of their tile
# A chain that starts in lane 0's tile would otherwise cross the die from the east edge, about 600 um,
# which no repeater chain covers within the function mode's port budget.
set tile_chains [llength [lsearch -all -regexp [lmap mterm [[[lindex $tiles 0] getMaster] getMTerms] {$mterm getName}] {^scan_in\[}]]
foreach tile $tiles {
    set l [lane_of $tile]
    set east [expr {[[$tile getBBox] xMax] / double($dbu)}]
    set names {}
    for {set k 0} {$k < $tile_chains} {incr k} {
        set chain [expr {$tile_chains * $l + $k}]
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set spacing [expr {$channel / [llength $names]}]
    set k 0
    foreach name $names {
        set layer [expr {$k % 2 ? "M7" : "M5"}]
        place_on_track $name $layer south [expr {$east + ($k + 0.5) * $spacing}] $east [expr {$east + $channel}]
        incr k
    }
}

# Other test ports on the east edge
set first_free [expr {$tile_chains * $lanes}]
set last_chain [expr {[llength [ports_of scan_in]] - 1}]
place_edge_pins right M4 [concat scan_en test_mode [bus_bits scan_in $last_chain $first_free]]
place_edge_pins right M6 [bus_bits scan_out $last_chain $first_free]
