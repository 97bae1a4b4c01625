# Hand-off views of a routed level: one corner's timing model and abstract, or one mode's constraints
# A session loads one corner only, since with several loaded a fast model takes the slow delays.
source flow/common/stage.tcl
set views $::env(VIEWS)
file mkdir $views
set ::clock_tree_built 1

read_db $::env(DATABASE)
read_spef $::env(PARASITICS)

# One mode's constraints, written back by the timer. The port budgets then stand as numbers against a
# reference pin, and the file sources nothing.
set mode ""
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
if {$mode ne ""} {
    read_sdc constraints/$level/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -digits 4 $views/${level}_$mode.sdc
    exit
}

# Timing model from the function constraints without the input drivers, which the model would
# otherwise count into every arc
set constraints [open constraints/$level/func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $constraints] \n] {^\s*set_driving_cell}]
close $constraints
set view [dict get {SS slow TT typical FF fast} $corner]
set model_constraints $out/handoff_func_$view.sdc
set channel [open $model_constraints w]
puts $channel [join $lines \n]
close $channel

read_sdc $model_constraints
set_propagated_clock [all_clocks]
write_timing_model -library_name ${level}_$view $views/${level}_$view.lib

if {$corner eq "SS"} {
    write_abstract_lef $views/$level.lef
}
