# Scan chains stitched by location, and the scan enable's buffer tree

proc scan_clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return "-"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return "-"
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
            if {[llength $inputs] != 1} {
                return "-"
            }
            set iterm [lindex $inputs 0]
        }
    }
    return "-"
}

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order of items {key x y ...}: bands across the die, alternate bands walked backwards
proc scan_serpentine {items band vertical} {
    set keyed {}
    foreach item $items {
        lassign $item key x y
        if {$vertical} {
            lassign [list $y $x] x y
        }
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $item]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lindex $entry 2
    }
}

# Band height from the spread of the items, so that a band holds about two items across its height
proc scan_band {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
    expr {max(1, int(sqrt(2.0 * $width * $height / max(1, [llength $items]))))}
}

proc scan_pin_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [$box xMin] [$box yMin]
}

proc scan_buffer {block master name x y} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc scan_port_bits {block bus} {
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^[string map {[ \\[ ] \\]} $bus]\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
            lappend bits [list $index $bterm]
        }
    }
    lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}
}

# Removes what drives a net through cells that drive nothing else, such as a tie cell behind a buffer
proc scan_free_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        $iterm disconnect
        set driven [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]}}]
        if {[llength $driven] > 0} {
            continue
        }
        set upstream [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? [$pin getNet] : [continue]}}]
        odb::dbInst_destroy $inst
        foreach source $upstream {
            set loads [lmap pin [$source getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
            if {[llength $loads] == 0 && [llength [$source getBTerms]] == 0} {
                scan_free_net $source
                odb::dbNet_destroy $source
            }
        }
    }
}

# Every scan flop (a cell with an SI pin) joins a chain of its own clock, traced from its clock pin
# through gates and buffers to a port. Bit n of the input bus starts a chain and bit n of the output bus
# ends it. A block's own chains (-blocks {{INSTANCE IN_PIN OUT_PIN CLOCK_PIN LENGTH} ...}) are spliced
# in as links of LENGTH flops. The report has one line a chain: name, clock and length.
proc stitch_scan_chains {scan_in scan_out enable report args} {
    set options [dict merge {-max_length 1000 -first_stage {^$} -bands horizontal -blocks {}} $args]
    set block [ord::get_db_block]
    set vertical [expr {[dict get $options -bands] eq "vertical"}]

    # Links: {key x y clock weight in_iterm out_iterm}
    set links {}
    foreach inst [$block getInsts] {
        set si [$inst findITerm SI]
        set qn [$inst findITerm QN]
        if {$si eq "NULL" || $qn eq "NULL"} {
            continue
        }
        lassign [scan_center $inst] x y
        set clock [scan_clock_port [$inst findITerm CLK]]
        lappend links [list [$inst getName] $x $y $clock 1 $si $qn]
    }
    foreach entry [dict get $options -blocks] {
        lassign $entry name in_pin out_pin clock_pin length
        set inst [$block findInst $name]
        lassign [scan_center $inst] x y
        set clock [scan_clock_port [$inst findITerm $clock_pin]]
        lappend links [list $name $x $y $clock $length [$inst findITerm $in_pin] [$inst findITerm $out_pin]]
    }
    if {[llength $links] == 0} {
        error "no scan flops to stitch"
    }
    set band [scan_band $links]

    # Chains per clock: each within the length limit, and the spare ports to the longest chains
    set inputs [scan_port_bits $block $scan_in]
    set outputs [scan_port_bits $block $scan_out]
    if {[llength $inputs] == 0 || [llength $inputs] != [llength $outputs]} {
        error "scan ports: [llength $inputs] $scan_in bits and [llength $outputs] $scan_out bits"
    }
    set weights {}
    foreach link $links {
        dict incr weights [lindex $link 3] [lindex $link 4]
    }
    set max_length [dict get $options -max_length]
    set counts {}
    dict for {clock weight} $weights {
        if {$clock eq "-"} {
            error "scan flops with no clock port, first [lindex [lsearch -inline -exact -index 3 $links -] 0]"
        }
        dict set counts $clock [expr {($weight + $max_length - 1) / $max_length}]
    }
    set used [tcl::mathop::+ {*}[dict values $counts]]
    if {$used > [llength $inputs]} {
        error "scan: $used chains needed, [llength $inputs] ports"
    }
    for {} {$used < [llength $inputs]} {incr used} {
        set longest ""
        dict for {clock count} $counts {
            if {$longest eq "" || [dict get $weights $clock] / double($count) > [dict get $weights $longest] / double([dict get $counts $longest])} {
                set longest $clock
            }
        }
        dict incr counts $longest
    }

    # A synchronizer's first stage goes right before the flop that its output feeds, so that no chain
    # ends on it and its output reaches nothing but that flop
    set first_stage [dict get $options -first_stage]
    set chains {}
    foreach clock [lsort [dict keys $counts]] {
        set order [scan_serpentine [lsearch -all -inline -exact -index 3 $links $clock] $band $vertical]
        set moved {}
        foreach link $order {
            if {[regexp $first_stage [lindex $link 0]]} {
                set next "NULL"
                foreach pin [[[lindex $link 6] getNet] getITerms] {
                    if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "D"} {
                        set next [[$pin getInst] getName]
                    }
                }
                if {$next ne "NULL" && [lsearch -exact -index 0 $order $next] >= 0} {
                    dict set moved $next $link
                }
            }
        }
        set moved_names [lmap link [dict values $moved] {lindex $link 0}]
        set placed {}
        foreach link $order {
            if {[lsearch -exact $moved_names [lindex $link 0]] >= 0} {
                continue
            }
            if {[dict exists $moved [lindex $link 0]]} {
                lappend placed [dict get $moved [lindex $link 0]]
            }
            lappend placed $link
        }

        # Equal shares of the clock's flops, in order
        set count [dict get $counts $clock]
        set total [dict get $weights $clock]
        set share 0
        set current {}
        set index 0
        foreach link $placed {
            lappend current $link
            incr share [lindex $link 4]
            if {$index < $count - 1 && $share >= ($index + 1) * $total / double($count)} {
                lappend chains [list $clock $current]
                set current {}
                incr index
            }
        }
        lappend chains [list $clock $current]
    }

    # Wiring, with a buffer at each port
    set channel [open $report w]
    set number 0
    foreach chain $chains {
        lassign $chain clock members
        set last [lindex $members end]
        if {[regexp $first_stage [lindex $last 0]] && [llength $members] > 1} {
            set members [lreplace $members end-1 end $last [lindex $members end-1]]
        }
        set input [lindex $inputs $number]
        set output [lindex $outputs $number]

        lassign [scan_pin_location $input] x y
        set buffer [scan_buffer $block BUFx2_ASAP7_75t_R scan_input_buffer_$number $x $y]
        [$buffer findITerm A] connect [$input getNet]
        set net [odb::dbNet_create $block scan_input_$number]
        [$buffer findITerm Y] connect $net
        set length 0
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

        set port_net [$output getNet]
        scan_free_net $port_net
        lassign [scan_pin_location $output] x y
        set buffer [scan_buffer $block BUFx2_ASAP7_75t_R scan_output_buffer_$number $x $y]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net

        puts $channel "[$input getName] $clock $length"
        incr number
    }
    close $channel

    # Inputs whose old loop net now feeds nothing
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return $number
}

# Balanced tree on the scan enable: the old buffers go, and the loads are taken in serpentine order in
# groups of at most FANOUT, each under a buffer at its centre, level by level up to one buffer at the port
proc buffer_scan_enable {enable {fanout 24} {master BUFx4_ASAP7_75t_R}} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $enable] getNet]

    # Loads of the old tree, whatever buffers it had
    set loads {}
    set pending [list $port_net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master_name]} {
                set next [[$inst findITerm Y] getNet]
                odb::dbInst_destroy $inst
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            } else {
                lassign [scan_center $inst] x y
                lappend loads [list $iterm $x $y]
            }
        }
        if {$net ne $port_net} {
            odb::dbNet_destroy $net
        }
    }

    # Levels from the loads up
    set band [scan_band $loads]
    set level 0
    set count 0
    while {1} {
        set ordered [scan_serpentine $loads $band 0]
        set root [expr {[llength $ordered] <= $fanout}]
        set drivers {}
        for {set start 0} {$start < [llength $ordered]} {incr start $fanout} {
            set group [lrange $ordered $start [expr {$start + $fanout - 1}]]
            set xs [lmap item $group {lindex $item 1}]
            set ys [lmap item $group {lindex $item 2}]
            set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
            set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            if {$root} {
                lassign [scan_pin_location [$block findBTerm $enable]] x y
            }
            set buffer [scan_buffer $block $master ${enable}_buffer_${level}_[llength $drivers] $x $y]
            set net [odb::dbNet_create $block ${enable}_${level}_[llength $drivers]]
            [$buffer findITerm Y] connect $net
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $net
            }
            lappend drivers [list [$buffer findITerm A] $x $y]
            incr count
        }
        if {$root} {
            [lindex $drivers 0 0] connect $port_net
            break
        }
        set loads $drivers
        set band [expr {$band * 2}]
        incr level
    }
    return $count
}
