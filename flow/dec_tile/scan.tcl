# Decoder tile scan flops
source flow/common/stage.tcl
source flow/common/scan.tcl
open_stage floorplan

puts "scan: [swap_scan_flops] flops swapped"

save_stage scan
