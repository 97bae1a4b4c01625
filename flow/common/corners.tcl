# Slow and fast timing scenes in one session, for hold repair and reports at both corners

# stage.tcl has read the slow Liberty. The fast files are read next and each corner becomes a scene
# of its own at once, since until then the later library's delays stand for both.
proc define_hold_scenes {{fast_macro_libs {}}} {
    global platform
    set slow {}
    set fast {}
    foreach flavour {LVT RVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            lappend slow [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*]] 0]
            lappend fast [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_FF_nldm_*]] 0]
        }
    }
    foreach library [concat $fast $fast_macro_libs] {
        read_liberty $library
    }
    define_scene slow -liberty [concat $slow $::env(MACRO_LIBS)]
    define_scene fast -liberty [concat $fast $fast_macro_libs]
}
