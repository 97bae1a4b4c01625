# Decoder tile scan chains, stitched by location on the placed tile
source flow/common/stage.tcl
source flow/common/stitch.tcl
source flow/dec_tile/settings.tcl
open_stage placed

# Four chains on the one clock, from scan_in[n] to scan_out[n]
set chains [stitch_scan_chains scan_in scan_out scan_en $out/scan_chains.txt -max_length 1000]
puts "scan: $chains chains"
puts "scan: [buffer_scan_enable scan_en] enable buffers"
global_connect

# New wires and buffers legalized and repaired
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

save_stage stitched
