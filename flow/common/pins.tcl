# Pins in slots spread evenly along one die edge, in the order given; an empty name leaves its slot free
proc place_edge_pins {edge layer slots} {
    set block [ord::get_db_block]
    set unit [expr {double([$block getDefUnits])}]
    set die [$block getDieArea]
    set x0 [expr {[$die xMin] / $unit}]
    set y0 [expr {[$die yMin] / $unit}]
    set x1 [expr {[$die xMax] / $unit}]
    set y1 [expr {[$die yMax] / $unit}]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / $unit}]
    set length [expr {8 * $width}]
    if {$edge in {bottom top}} {
        set pitch [expr {($x1 - $x0) / [llength $slots]}]
        set size [list $width $length]
    } else {
        set pitch [expr {($y1 - $y0) / [llength $slots]}]
        set size [list $length $width]
    }
    set slot 0
    foreach name $slots {
        set along [expr {($slot + 0.5) * $pitch}]
        incr slot
        if {$name eq ""} {
            continue
        }
        switch $edge {
            bottom { set location [list [expr {$x0 + $along}] $y0] }
            top { set location [list [expr {$x0 + $along}] $y1] }
            left { set location [list $x0 [expr {$y0 + $along}]] }
            right { set location [list $x1 [expr {$y0 + $along}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
}

# Bus bits from the highest down, as names
proc bus_bits {name high low} {
    set bits {}
    for {set i $high} {$i >= $low} {incr i -1} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}
