# Decoder tile repair and detailed placement, with the slow-corner timing at placement
source flow/common/stage.tcl
source flow/dec_tile/settings.tcl
open_stage global

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# Setup repair ahead of the clock tree, so that placement is judged on sized logic
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing with placement parasitics
estimate_parasitics -placement
set report $out/place_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -from [all_registers] -to [all_registers] -group_path_count 10 -format end -digits 1 >> $report
report_checks -from [all_inputs] -group_path_count 5 -format end -digits 1 >> $report
report_checks -to [all_outputs] -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report
report_design_area >> $report

save_stage placed
write_def $out/placed.def
