# Synthesis of one level, run from the project's root with the settings of tools.mk in the environment

set level $env(LEVEL)
set out $env(OUT)
set library_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
set_thread_count $env(THREADS)

# Slow corner, in the flavours named (LVT first, so the units are ps and fF)
foreach vt $env(SYNTH_VT) {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
    }
}
foreach macro_lib $env(MACRO_LIBS) {
    read_liberty $macro_lib
}

# Wires of the kit
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $env(SYNTH_VT) {
    read_lef $lef_dir/asap7sc7p5t_28_[string index $vt 0]_1x_220121a.lef
}
flow_source $env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Cells
# Every register becomes DFFHQNx1, which layout swaps for its scan twin SDFHx1. DFFHQx4 has no
# scan twin. Clock gates come only from the RTL's own wrapper.
set_dont_use {DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFL* DFFASRHQNx1_* DHLx* DLLx* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers as the RTL writes them
# The equivalence and RTL checks pair registers by name, and the solver's copies of delta and
# gamma are there to share out fan-out, so nothing is joined, dropped or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -rebuild parities

# Per-unit counts need the module borders, so logic is optimised across them and then grouped
set_keep_hierarchy -all -across

# Sources
set parameters {}
foreach parameter $env(PARAMETERS) {
    lappend parameters -parameter $parameter
}
set blackboxes {}
foreach box $env(BLACKBOXES) {
    lappend blackboxes -blackbox $box
}
read_rtl -top $env(TOP) {*}$parameters {*}$blackboxes $env(FILES)

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $env(SDC)

# Synthesis aims at 5% more late derate than layout, so that placement keeps some slack
set_timing_derate -late -cell_delay 1.10

# Inner stages for the equivalence check, which do not change the netlist
file delete -force $out/stages
synthesize -effort $env(EFFORT) -stages $out/stages
write_netlist -flat -paths $out/synth.v

# Reports
report_results > $out/synth_results.rpt
report_estimate -path_count 4 > $out/synth_estimate.rpt
report_checks -path_count 10 > $out/synth_timing.rpt
report_cell_usage > $out/synth_cells_by_module.rpt

# Cells per level, per unit (instance below the top) and per flavour
set total 0
set registers 0
set gates 0
set area 0.0
array set by_unit {}
array set by_flavour {}
foreach cell [get_cells *] {
    incr total
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} {
        set area [expr {$area + $cell_area}]
    }
    set reference [get_property $cell ref_name]
    if {[regexp {^(DFF|SDF)} $reference]} { incr registers }
    if {[string match ICGx* $reference]} { incr gates }
    set path [split [get_full_name $cell] "/."]
    set unit "(top)"
    for {set i 0} {$i < [llength $path] - 1} {incr i} {
        if {[string match u_* [lindex $path $i]]} {
            set unit [join [lrange $path 0 $i] .]
            break
        }
    }
    incr by_unit($unit)
    if {[regexp {_ASAP7_75t_(\w+)$} $reference -> flavour]} {
        incr by_flavour($flavour)
    } else {
        incr by_flavour(macro)
    }
}
set report [open $out/synth_cells.rpt w]
puts $report "level $level, top $env(TOP) $env(PARAMETERS)"
puts $report [format "%-40s %8d" cells $total]
puts $report [format "%-40s %8d" registers $registers]
puts $report [format "%-40s %8d" "clock gates" $gates]
puts $report [format "%-40s %8.1f" "area (um2)" $area]
puts $report ""
puts $report "flavour"
foreach flavour [lsort [array names by_flavour]] {
    puts $report [format "  %-38s %8d %6.1f%%" $flavour $by_flavour($flavour) [expr {100.0 * $by_flavour($flavour) / $total}]]
}
puts $report ""
puts $report "unit"
foreach unit [lsort -dictionary [array names by_unit]] {
    puts $report [format "  %-38s %8d" $unit $by_unit($unit)]
}
close $report
