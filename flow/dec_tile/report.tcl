# Decoder tile: the flow's own final report of the routed tile, for the mode that the caller sets
source flow/common/stage.tcl
source flow/common/corners.tcl
source flow/common/hooks.tcl
source flow/common/report.tcl
source flow/dec_tile/settings.tcl
set ::clock_tree_built 1

read_db $out/final.odb
source $platform/setRC.tcl
count_unmatched_queries
read_sdc constraints/$level/$report_mode.sdc
restore_queries
define_hold_scenes
set_propagated_clock [all_clocks]
read_spef $out/final.spef

set counts [dict create unconstrained_endpoints [unconstrained_endpoints $out/report_setup_$report_mode.txt] \
    unmatched_constraints $::unmatched_queries]
if {$report_mode eq "func"} {
    dict set counts illegal_macros [illegal_macros]
    dict set counts unconnected_supply_pins [unconnected_supply_pins]
    dict set counts unrouted_nets [unrouted_nets]
    dict set counts router_drc [router_markers $out/report_drc.rpt]
}
set slacks [dict create]
foreach {corner scene} {SS slow FF fast} {
    dict set slacks [list setup_wns_ps $corner] [sta::worst_slack -max -scene $scene]
    dict set slacks [list hold_wns_ps $corner] [sta::worst_slack -min -scene $scene]
}
write_report_part $out/final_checks_$report_mode.part $report_mode $counts $slacks

if {$report_mode eq "shift"} {
    write_final_report $out/final_checks.rpt [list [read_report_part $out/final_checks_func.part] \
        [read_report_part $out/final_checks_shift.part]]
}
