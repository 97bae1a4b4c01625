# Decoder tile global placement, timed against the function mode
source flow/common/stage.tcl
source flow/dec_tile/settings.tcl
open_stage power

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
global_placement -timing_driven -density $PLACE_DENSITY

save_stage global
