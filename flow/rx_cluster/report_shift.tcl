# The flow's own final report, shift mode
set report_mode shift
source flow/rx_cluster/report.tcl
