# The router's own commands and options at the hook points of the layout stages (flow/common/hooks.tcl)

# Extraction rules, which also set the estimates to foretell extraction
proc hook_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

# The tree builder spends skew on timing unless bounded; the registers on port paths must stay
# within 30 ps of the mean arrival
proc hook_tree_options {} {
    return {-max_skew 20}
}

# Setup repair closes the ends within reach when a few cannot meet, instead of stopping at the worst
proc hook_repair_settings {} {
    set_opt_config -close_reachable 1
}

# Router markers and opens on the routed design
proc hook_routed_checks {report} {
    detailed_route -check_only -output_drc $report
    check_wiring
}

# Setup and hold repair on extracted wires after detailed routing, routed and extracted again
proc hook_routed_repair {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -hold_args -hold_missed_only -extract_args [list -ext_model_file $rules]
}
