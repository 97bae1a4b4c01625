# Receive cluster top global placement, timed against the function mode
source flow/common/stage.tcl
source flow/rx_cluster/settings.tcl
open_stage power
source flow/rx_cluster/regions.tcl

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
global_placement -timing_driven -density $PLACE_DENSITY

save_stage global
