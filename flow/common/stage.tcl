# Opening and saving a layout stage, for every level

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set out $::env(OUT)

# Liberty of both flavours and of the macros, ahead of any design: the slow corner (SS) unless the
# stage names another, since each corner's views are written in a session of their own
set corner SS
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
    set corner $::env(CORNER)
}
foreach flavour {LVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*]
    }
}
foreach macro_lib $::env(MACRO_LIBS) {
    read_liberty $macro_lib
}

# The first stage starts from the netlist, the others from the last saved database
proc open_stage {previous} {
    global platform level out
    if {$previous eq "netlist"} {
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        foreach flavour {L R} {
            read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
        }
        foreach macro_lef $::env(MACRO_LEFS) {
            read_lef $macro_lef
        }
        read_verilog $out/synth.v
        link_design $level
    } else {
        read_db $out/$previous.odb
    }
    read_sdc constraints/$level/func.sdc
    source $platform/setRC.tcl

    # Repair keeps to scan flops and to the flavours that synthesis used
    set_dont_use {DFFHQx4_* DFFHQNx* DFFL* DFFASRHQNx1_* DHLx* DLLx* SDFL*}
}

proc save_stage {name} {
    global out
    write_db $out/$name.odb
}
