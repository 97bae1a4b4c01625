# Decoder tile clock tree, then setup and hold repair against the built tree
source flow/common/stage.tcl
source flow/common/corners.tcl
source flow/common/hooks.tcl
source flow/dec_tile/settings.tcl
open_stage stitched
define_hold_scenes
layout_hook extraction_rules $platform/rcx_patterns.rules

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
estimate_parasitics -placement

# Clock gate copies
# The tile's one gate drives every register, so at the root of the tree it would see the clock about
# 200 ps before them, and its enable, which comes from rst_n and clock_enable, would miss. We split it
# into copies that each drive a compact patch of registers; the tree then reaches every copy shortly
# before its registers.
# The gates with the DC suffix need about 40 ps more setup on their enable, which has none to spare
set_dont_use {ICG*DC_*}
set block [ord::get_db_block]
set gate [$block findInst tile_gate.gate]
set gated_net [[$gate findITerm GCLK] getNet]
set sinks [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set size 24

# Patches by halving the longer side of each group's box until it holds at most 24 registers within
# 15 um, so that each stays compact where registers are sparse, as over the root search's XOR trees:
# 24 of its registers over 30 x 37 um gave a clock pin slew of 64 ps at the typical corner.
proc patches_of {located size span} {
    set xs [lmap member $located {lindex $member 1}]
    set ys [lmap member $located {lindex $member 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $located] < 2 || ([llength $located] <= $size && max($width, $height) <= $span)} {
        return [list [lmap member $located {lindex $member 0}]]
    }
    set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $located]
    set half [expr {[llength $sorted] / 2}]
    return [concat [patches_of [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [patches_of [lrange $sorted $half end] $size $span]]
}
set dbu [[ord::get_db_block] getDefUnits]
set located [lmap iterm $sinks {concat $iterm [[$iterm getInst] getLocation]}]
set patches [patches_of $located $size [expr {15 * $dbu}]]
set copies 0
foreach members $patches {
    if {$copies == 0} {
        set copy $gate
        $copy swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
        set net $gated_net
    } else {
        set copy [odb::dbInst_create $block [$gate getMaster] tile_gate.gate_copy$copies]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block tile_gate.gated_clk_copy$copies]
        [$copy findITerm GCLK] connect $net
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $net
        }
    }
    set xs [lmap iterm $members {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $members {lindex [[$iterm getInst] getLocation] 1}]
    $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $copy setPlacementStatus PLACED
    incr copies
}
puts "clock gate: $copies copies"
global_connect
detailed_placement
estimate_parasitics -placement
repair_design

# Tree
# The platform prices clock wires at about 51 ohm/um, while M5, on which the tree's trunks run, has 19,
# so the tree is built with M5's values.
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [[[$gate findITerm CLK] getNet] getName] \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} -root_buf BUFx12_ASAP7_75t_R \
    {*}[layout_hook tree_options]
report_clock_skew

# Port budgets follow the tree, so the constraints are read again once it stands
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]

# Setup at the slow corner, hold at both
# The gate copies' enables come straight from rst_n and clock_enable, and miss by a few tens of ps
# after the tree whatever is done here. The repair goes on to close every other path.
layout_hook repair_settings
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# Timing with the tree
estimate_parasitics -placement
set report $out/cts_timing.rpt
report_clock_skew > $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report
report_design_area >> $report

save_stage cts
