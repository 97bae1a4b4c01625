# Decoder tile views for the top: abstract LEF and one corner's timing model
# Until the tile is routed they come from the placed tile, with an ideal clock, so the top can place
# its macros and time its paths to the tile early.
source flow/common/stage.tcl
source flow/dec_tile/settings.tcl
open_stage placed

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
estimate_parasitics -placement
set view [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name dec_tile_$view $out/dec_tile_$view.lib
if {$corner eq "SS"} {
    write_abstract_lef $out/dec_tile.lef
}
