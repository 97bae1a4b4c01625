# Receive cluster top scan flops
# The pass-through stays on plain kit flops, since a scan mux on a bit would be logic on it.
source flow/common/stage.tcl
source flow/common/scan.tcl
open_stage floorplan

puts "scan: [swap_scan_flops {^u_pass\.}] flops swapped"

save_stage scan
