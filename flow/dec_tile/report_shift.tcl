# The flow's own final report, shift mode
set report_mode shift
source flow/dec_tile/report.tcl
