# Supply bumps as sign-off power sources, sourced by the power grid stage
# Each rail's bumps stand on a BUMP_PITCH grid, VSS offset from VDD by half a pitch in both directions.
# Across the die VDD starts half a pitch from the west edge, on its M9 straps. Up the die the rows of
# both rails are centred, so that the strips along the north and south edges, which no bump of a rail
# covers, are equally wide for both rails. A pad is given as points along every M9 strap of its rail that
# lies wholly under it, since one point a bump overstates the drop in the thin M9.

set die [$block getDieArea]
set pad_half [expr {$BUMP_SIZE / 2}]

# M9 straps of each rail, as x span and y span in microns
foreach net_name {VDD VSS} {
    set straps($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend straps($net_name) [list [expr {[$wire xMin] / $dbu}] [expr {[$wire xMax] / $dbu}] \
                [expr {[$wire yMin] / $dbu}] [expr {[$wire yMax] / $dbu}]]
        }
    }
}

# Pads that fit on the die, and their points
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set rows [expr {int(($die_height - $BUMP_SIZE) / ($BUMP_PITCH / 2)) + 1}]
set bottom [expr {($die_height - ($rows - 1) * $BUMP_PITCH / 2) / 2}]
foreach {net_name first_x first_y} [list VDD [expr {$BUMP_PITCH / 2}] $bottom \
        VSS $BUMP_PITCH [expr {$bottom + $BUMP_PITCH / 2}]] {
    set pads($net_name) 0
    set points($net_name) {}
    for {set x $first_x} {$x + $pad_half <= $die_width} {set x [expr {$x + $BUMP_PITCH}]} {
        for {set y $first_y} {$y + $pad_half <= $die_height} {set y [expr {$y + $BUMP_PITCH}]} {
            set found 0
            foreach strap $straps($net_name) {
                lassign $strap x0 x1 y0 y1
                if {$x0 < $x - $pad_half || $x1 > $x + $pad_half} {
                    continue
                }
                foreach step {-0.375 -0.125 0.125 0.375} {
                    set point_y [expr {$y + $step * $BUMP_SIZE}]
                    if {$point_y > $y0 && $point_y < $y1} {
                        lappend points($net_name) [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2}] $point_y]
                        incr found
                    }
                }
            }
            if {$found == 0} {
                error "bumps: no $net_name strap under the pad at ($x, $y)"
            }
            incr pads($net_name)
        }
    }
}

set file [open $out/power_sources.toml w]
puts $file "# Supply bumps of the receive cluster top, written by flow/rx_cluster/bumps.tcl from the power grid"
puts $file [format "# %d VDD and %d VSS pads of %.0f um on a %.0f um pitch per rail, points on the M9 straps under each" \
    $pads(VDD) $pads(VSS) $BUMP_SIZE $BUMP_PITCH]
puts $file "\[power\]"
foreach net_name {VDD VSS} {
    puts $file "sources.$net_name = \["
    puts $file "    [join $points($net_name) ",\n    "],"
    puts $file "\]"
}
close $file
puts [format "bumps: %d VDD pads with %d points, %d VSS pads with %d points" \
    $pads(VDD) [llength $points(VDD)] $pads(VSS) [llength $points(VSS)]]
