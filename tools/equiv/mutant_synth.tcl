# Netlist of one module for a mutant's proof, run in the proof's folder

set library_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $env(THREADS)

# Slow corner libraries and the buffer SRAM
foreach vt {LVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
    }
}
read_liberty $library_dir/fakeram7_64x256.lib

# Registers as written, so that they pair by name with the reference even before the reset ends
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $env(TOP) $env(FILES)
synthesize -effort low -stages in/stages
write_netlist -flat in/net.v
