# Decoder tile routing on M2 to M5: global route, repair on its wires, fillers, detailed route
source flow/common/stage.tcl
source flow/common/corners.tcl
source flow/common/hooks.tcl
source flow/dec_tile/settings.tcl
set ::clock_tree_built 1
open_stage cts
define_hold_scenes
set_propagated_clock [all_clocks]
set_dont_use {ICG*DC_*}
layout_hook extraction_rules $platform/rcx_patterns.rules
layout_hook repair_settings

# Global route, which must end without overflow
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
set_wire_rc -clock -layer M5
global_route -congestion_report_file $out/congestion.rpt

# Repair on the global routes, then route again
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
set report $out/global_route_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 1 -to [all_registers -data_pins] >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report

# Antennas
# The kit's technology LEF gives no antenna rules, so this finds nothing today; it stays for the day
# the rules are added.
check_antennas

# Fillers in every gap, taps kept
set fillers {}
foreach flavour {L R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Detailed route
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1

save_stage routed
