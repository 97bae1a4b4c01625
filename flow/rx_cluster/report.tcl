# Receive cluster top: the flow's own final report of the routed top, for the mode that the caller sets
source flow/rx_cluster/corners.tcl
source flow/common/hooks.tcl
source flow/common/report.tcl
source flow/rx_cluster/settings.tcl
set ::clock_tree_built 1

read_db $out/final.odb
source $platform/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $out/final.spef
}
count_unmatched_queries
read_sdc constraints/$level/$report_mode.sdc
restore_queries
set_propagated_clock [all_clocks]

set counts [dict create unconstrained_endpoints [unconstrained_endpoints $out/report_setup_$report_mode.txt] \
    unmatched_constraints $::unmatched_queries]
if {$report_mode eq "func"} {
    dict set counts illegal_macros [illegal_macros]
    dict set counts unconnected_supply_pins [unconnected_supply_pins]
    dict set counts unrouted_nets [unrouted_nets]
    dict set counts router_drc [router_markers $out/report_drc.rpt]
}
set slacks [dict create]
foreach {corner name} {SS slow FF fast} {
    dict set slacks [list setup_wns_ps $corner] [sta::worst_slack -max -corner $name]
    dict set slacks [list hold_wns_ps $corner] [sta::worst_slack -min -corner $name]
}
write_report_part $out/final_checks_$report_mode.part $report_mode $counts $slacks

if {$report_mode eq "shift"} {
    write_final_report $out/final_checks.rpt [list [read_report_part $out/final_checks_func.part] \
        [read_report_part $out/final_checks_shift.part]]
}
