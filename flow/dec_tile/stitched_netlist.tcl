# Netlist of the stitched stage, for the equivalence steps
source flow/common/stage.tcl
open_stage stitched
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R} $out/stitched.v
