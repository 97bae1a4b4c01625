# Slow and fast corners in one session, for the top's stages from the clock tree on
# Setup is repaired at the slow corner and hold at both, so these stages load both corners where
# the earlier ones load one. The SRAM has only a typical view, which serves both corners under its
# own derate in the SDC. The kit has two fast RVT libraries of simple gates, and the older one is
# taken, as for the other groups.

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set out $::env(OUT)

define_corners slow fast
foreach {corner code} {slow SS fast FF} {
    foreach flavour {LVT RVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${code}_nldm_*]] 0]
        }
    }
    foreach macro_lib $::env(MACRO_LIBS) {
        read_liberty -corner $corner [string map [list _slow.lib _$corner.lib] $macro_lib]
    }
}

# The SDC's port budgets count from the registers' mean clock arrival once the tree is built, and
# OpenSTA can't replace an input delay with a reference pin. A stage behind the tree therefore reads
# the SDC once, with read_constraints, after its parasitics are in.
proc open_stage {previous} {
    global out level platform
    read_db $out/$previous.odb
    source $platform/setRC.tcl
    set_dont_use {DFFHQx4_* DFFHQNx* DFFL* DFFASRHQNx1_* DHLx* DLLx* SDFL*}
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        read_sdc constraints/$level/func.sdc
    }
}

proc read_constraints {} {
    global level
    read_sdc constraints/$level/func.sdc
    set_propagated_clock [all_clocks]
}

proc save_stage {name} {
    global out
    write_db $out/$name.odb
}
