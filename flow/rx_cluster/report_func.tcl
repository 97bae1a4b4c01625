# The flow's own final report, func mode
set report_mode func
source flow/rx_cluster/report.tcl
