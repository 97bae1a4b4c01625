# Decoder tile views for the top from the routed tile: abstract LEF and one corner's timing model
# Each corner is written in a session of its own, since with several corners loaded every model takes
# the slow clock-to-output.
source flow/common/stage.tcl
source flow/dec_tile/settings.tcl
set views $out/routed
file mkdir $views

# Constraints without the input drivers, which the model would otherwise add into every arc
set ::clock_tree_built 1
set constraints [open constraints/$level/func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $constraints] \n] {^\s*set_driving_cell}]
close $constraints
set view [dict get {SS slow TT typical FF fast} $corner]
set channel [open $views/func_$view.sdc w]
puts $channel [join $lines \n]
close $channel

read_db $out/final.odb
read_sdc $views/func_$view.sdc
set_propagated_clock [all_clocks]
read_spef $out/final.spef

write_timing_model -library_name dec_tile_$view $views/dec_tile_$view.lib
if {$corner eq "SS"} {
    write_abstract_lef $views/dec_tile.lef
}
