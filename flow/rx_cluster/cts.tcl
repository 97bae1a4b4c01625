# Receive cluster top clock tree: a trunk along the south side of the tile row, one tap per lane column
source flow/rx_cluster/corners.tcl
source flow/rx_cluster/settings.tcl
open_stage stitched

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

proc lane_of {inst} {
    regexp {^lane\\?\[(\d+)} [$inst getName] -> lane
    return $lane
}

# Lane columns by their tiles, west to east
set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [instances_of dec_tile]]
set lanes [llength $tiles]
set tap_x {}
foreach tile $tiles {
    set pin [[$tile findITerm clk] getBBox]
    lappend tap_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
}
set trunk_y [expr {[[[lindex $tiles 0] getBBox] yMin] - round($TRUNK_DEPTH * $dbu)}]

# Pass-through repeaters
# Repair left each bit between its two stages as a chain of small buffers, since the bit crosses
# the SRAM and the tile where no repeater can stand. Each chain is replaced by two planned
# repeaters on the bit's own x: one beside the first stage, one in the band between the tile and
# the SRAM. The wires between them then run straight on M7 over the macros, and the repeaters are
# kept from later repair.
set repeater_master $PASS_REPEATER
set gap_y [expr {([[[lindex $tiles 0] getBBox] yMax] + [[[lindex [instances_of fakeram7_64x256] 0] getBBox] yMin]) / 2}]
set first_stages {}
foreach inst [$block getInsts] {
    if {[regexp {^u_pass\.pass_bit\\?\[(\d+)\\?\]\.u_stage1$} [$inst getName] -> bit]} {
        lappend first_stages [list $bit $inst]
    }
}
set repeaters {}
set removed 0
foreach entry $first_stages {
    lassign $entry bit first
    set second [$block findInst [string map {u_stage1 u_stage2} [$first getName]]]
    set net [[$first findITerm QN] getNet]
    set chain {}
    while {1} {
        set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        set inst [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || $inst eq $second} {
            break
        }
        lappend chain $inst
        set net [[$inst findITerm Y] getNet]
    }
    set data [$second findITerm D]
    $data disconnect
    foreach inst $chain {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
    set start [[$first findITerm QN] getNet]
    $data connect $start
    set box [$first getBBox]
    set x [expr {[$box xMin] / double($dbu)}]
    set north [insert_buffer -buffer_cell $repeater_master -net [get_nets [$start getName]] \
        -location [list $x [expr {[$box yMin] / double($dbu) - 1.0}]] \
        -buffer_name pass_north_$bit -net_name pass_north_$bit]
    set middle [insert_buffer -buffer_cell $repeater_master -load_pins [get_pins [$second getName]/D] \
        -location [list $x [expr {$gap_y / double($dbu)}]] -buffer_name pass_middle_$bit -net_name pass_middle_$bit]
    lappend repeaters $north $middle
}
detailed_placement
set_dont_touch $repeaters
foreach repeater $repeaters {
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $repeater -filter "direction == output"]]
}
puts "cts: [llength $repeaters] pass-through repeaters in place of $removed chain buffers"

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own and clock them well before
# their flops. They are taken off here and joined to a leaf of their lane's register tree below.
set srams [instances_of fakeram7_64x256]
foreach sram $srams {
    [$sram findITerm clk] disconnect
}

# Trunk
# A balanced binary tree of buffers on one line: the root over the middle of the taps, then a
# buffer over the middle of each half, each quarter and so on, down to one tap buffer per column.
# Every tap sees the same number of stages and the same wire length.
set trunk_master [$db findMaster $TRUNK_BUFFER]
set half_width [expr {[$trunk_master getWidth] / 2}]
proc add_trunk_buffer {name x input} {
    global block trunk_master trunk_y half_width dbu
    set inst [odb::dbInst_create $block $trunk_master $name]
    set site [expr {round(0.054 * $dbu)}]
    $inst setLocation [expr {($x - $half_width) / $site * $site}] $trunk_y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

set clock_port [$block findBTerm clk]
set root_net [$clock_port getNet]
set first [lindex $tap_x 0]
set last [lindex $tap_x end]
set level_nets [list [add_trunk_buffer clock_trunk_root [expr {($first + $last) / 2}] $root_net]]
set groups [list $tap_x]
set depth 0
while {[llength [lindex $groups 0]] > 1} {
    incr depth
    set next_groups {}
    set next_nets {}
    foreach group $groups net $level_nets {
        set half [expr {[llength $group] / 2}]
        foreach part [list [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]] {
            set x [expr {([lindex $part 0] + [lindex $part end]) / 2}]
            lappend next_nets [add_trunk_buffer clock_trunk_${depth}_[llength $next_nets] $x $net]
            lappend next_groups $part
        }
    }
    set groups $next_groups
    set level_nets $next_nets
}
set tap_nets $level_nets
puts "cts: trunk of $depth levels below the root, taps at y [expr {$trunk_y / double($dbu)}] um"

# Sinks to the nearest tap by x
# The tile's clock pin, the lane's clock gate and every ungated register of the column, pass-through
# flops and the register block's core side included, move from the port's net to their tap.
set moved 0
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[string match clock_trunk_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set nearest 0
    for {set l 1} {$l < $lanes} {incr l} {
        if {abs($x - [lindex $tap_x $l]) < abs($x - [lindex $tap_x $nearest])} {
            set nearest $l
        }
    }
    $iterm disconnect
    $iterm connect [lindex $tap_nets $nearest]
    incr moved
}
puts "cts: $moved sinks moved to the taps"

# Lane clock gates next to their tap
# Each gate then starts its lane's gated tree at the foot of the column's channel climb.
foreach gate [instances_of ICGx1_ASAP7_75t_L] {
    set l [lane_of $gate]
    set site [expr {round(0.054 * $dbu)}]
    set x [expr {([lindex $tap_x $l] + round($GATE_OFFSET * $dbu)) / $site * $site}]
    $gate setLocation $x $trunk_y
}
detailed_placement

# The trunk stays on its line: the tree and the repairs may size its buffers but not move them
foreach inst [$block getInsts] {
    if {[string match clock_trunk_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Tree below the taps and the gates
# The builder keeps the trunk's buffers as the design's own and balances the whole clock through
# them, the delay behind each lane gate and the tile's insertion delay from its timing view
# included. Clock wires are estimated on M5, where the tree is routed, in place of the platform's
# mean value. The lane gates are not copied, so that each lane keeps one gate. The slew limit at the
# registers' clock pins is the kit's bound for typical conditions, which the builder aims under at
# the slow corner.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $CTS_BUFFERS -max_skew $CTS_MAX_SKEW -no_gate_clones \
    -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
    -max_sink_slew $CTS_MAX_SINK_SLEW
set_propagated_clock [all_clocks]

# SRAM clock pins onto their lane's register tree
# Each gets a buffer of its own beside the pin, a copy of the leaf buffer of its lane's gated tree that
# lies nearest to the pin and fed from the same net. On the leaf net itself the SRAM's clock pin, some
# 25 fF, slowed the edges at that leaf's registers past the kit's clock slew bound.
proc leaf_nets {net} {
    set leaves {}
    set drives_registers 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            set drives_registers 1
        } elseif {[string match BUF* [$master getName]]} {
            set leaves [concat $leaves [leaf_nets [[$inst findITerm Y] getNet]]]
        }
    }
    if {$drives_registers} {
        lappend leaves $net
    }
    return $leaves
}

foreach sram $srams {
    set gate [$block findInst "lane\\\[[lane_of $sram]\\\].u_control.u_gate.gate"]
    set pin [$sram findITerm clk]
    set pin_box [$pin getBBox]
    set best ""
    foreach net [leaf_nets [[$gate findITerm GCLK] getNet]] {
        set driver_box [[[$net getFirstOutput] getInst] getBBox]
        set distance [expr {abs([$driver_box xMin] - [$pin_box xMin]) + abs([$driver_box yMin] - [$pin_box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf_driver [[$best getFirstOutput] getInst]
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "[$sram getName]_clock_buffer"]
    set net [odb::dbNet_create $block "[$sram getName]_clock"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {[$pin_box xMin] - 3 * $dbu}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clock beside %s, %.1f um from its driver" [$sram getName] [$best getName] \
        [expr {$best_distance / double($dbu)}]]
}

# Timing from the built tree
# The SDC is read again so that the port budgets count from the registers' mean clock arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set report $out/cts_tree.rpt
report_clock_latency -digits 1 > $report
report_clock_skew -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $report

# Repair after the tree
# The chain ends at the test ports on the east edge can't meet their function-mode budget from the
# western columns, and repair leaves a whole clock alone when it misses by that much. It is told to
# close every end within reach.
set_opt_config -close_reachable 1
repair_timing -setup -setup_margin $SETUP_MARGIN

# Hold repair pads only the ends that miss the margin. By default it also pads ends that meet
# narrowly, which stacked up to four delay cells on the pass-through and lane inputs and broke
# their setup.
repair_timing -hold -hold_margin $HOLD_MARGIN -hold_missed_only
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report $out/cts_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end -digits 1 >> $report
}
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report
report_design_area >> $report

save_stage cts
