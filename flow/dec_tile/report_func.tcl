# The flow's own final report, func mode
set report_mode func
source flow/dec_tile/report.tcl
