# Clock figures of one routed level at one corner: insertion delay and skew at the register clock pins,
# and the transition and capacitance at each clock port

# Layout sessions take the libraries as the flow's stages do. The static timer reads one file a name, and
# the kit has two fast simple-gate libraries, which are the same, so a flat session takes the first.
if {$::env(STEP) eq "flat"} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    set level $::env(LEVEL)
    set corner $::env(CORNER)
    foreach flavour {LVT RVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*]] 0]
        }
    }
    foreach macro_lib $::env(MACRO_LIBS) {
        read_liberty $macro_lib
    }
} else {
    source flow/common/stage.tcl
}
set parasitics $::env(PARASITICS)
set table $::env(TABLE)
set step $::env(STEP)
set ::clock_tree_built 1

# A flat session reads the netlists instead, with each hardened block's own parasitics at its instances
if {$step eq "flat"} {
    read_verilog $::env(BLOCK_NETLIST)
    read_verilog $::env(NETLIST)
    link_design $level
    read_spef $parasitics
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq $::env(BLOCK)} {
            read_spef -path [get_full_name $cell] $::env(BLOCK_PARASITICS)
        }
    }
} else {
    read_db $::env(DATABASE)
    read_spef $parasitics
}

# Constraints without their input drivers, which are set again below where a step needs them
set channel [open constraints/$level/func.sdc]
set lines [split [read $channel] \n]
close $channel
set drivers [lsearch -all -inline -regexp $lines {^\s*set_driving_cell}]
set constraints $::env(OUT)/${level}_func_no_drivers.sdc
set channel [open $constraints w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $channel
read_sdc $constraints
set_propagated_clock [all_clocks]

set output [open $table w]
puts $output "figure,clock,transition_ps,sinks,value,pin"

proc record {figure clock transition sinks value {pin ""}} {
    global output
    puts $output [join [list $figure $clock $transition $sinks [format %.4f $value] $pin] ,]
}

set clock_ports {}
foreach clock [all_clocks] {
    dict set clock_ports [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]
}

# Port step: the transition that the constraints' input driver gives each clock port, and the port's load
if {$step eq "port"} {
    foreach line $drivers {
        eval $line
    }
    dict for {clock port} $clock_ports {
        set pin [get_ports $port]
        record transition_rise $clock 0 port [get_property $pin slew_max_rise] $port
        record transition_fall $clock 0 port [get_property $pin slew_max_fall] $port
        with_output_to_variable text {report_net -digits 6 $port}
        if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> least greatest]} {
            puts "Error: no total capacitance for the net of $port"
            exit 1
        }
        if {$greatest eq ""} {
            set greatest $least
        }
        record capacitance_least $clock 0 port $least $port
        record capacitance_greatest $clock 0 port $greatest $port
    }
    close $output
    exit
}

# Sinks: the clock pins of the kit's registers and of each kind of macro. A clock gate's pin is no sink,
# since the gate only passes the clock on.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set kind [get_property [$pin instance] ref_name]
    if {[string match *_ASAP7_75t_* $kind]} {
        set kind registers
    }
    foreach clock [get_property $pin clocks] {
        dict lappend sinks [get_name $clock],$kind $pin
    }
}

# Each edge's arrivals count from that edge at the port
proc edge_time {clock edge} {
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    sta::time_sta_ui [lindex $waveform [expr {$edge eq "fall"}]]
}

# extremes CLOCK KIND TRANSITION [SUFFIX]: least and greatest arrival of each edge over the kind's pins,
# and each macro pin's own, since a hardened block adds its own insertion delay behind its pin
proc extremes {clock kind transition {suffix ""}} {
    global sinks
    if {$kind ne "registers"} {
        foreach pin [dict get $sinks $clock,$kind] {
            set name [get_full_name $pin]
            foreach edge {rise fall} {
                set start [edge_time $clock $edge]
                set early [expr {[get_property $pin arrival_min_$edge] - $start}]
                set late [expr {[get_property $pin arrival_max_$edge] - $start}]
                record ${edge}_least$suffix $clock $transition $kind:pin $early $name
                record ${edge}_greatest$suffix $clock $transition $kind:pin $late $name
                record ${edge}_slew$suffix $clock $transition $kind:pin [get_property $pin slew_max_$edge] $name
            }
        }
    }
    foreach edge {rise fall} {
        set least {}
        set greatest {}
        set start [edge_time $clock $edge]
        foreach pin [dict get $sinks $clock,$kind] {
            set early [expr {[get_property $pin arrival_min_$edge] - $start}]
            set late [expr {[get_property $pin arrival_max_$edge] - $start}]
            if {$least eq "" || $early < [lindex $least 0]} {
                set least [list $early [get_full_name $pin]]
            }
            if {$greatest eq "" || $late > [lindex $greatest 0]} {
                set greatest [list $late [get_full_name $pin]]
            }
        }
        record ${edge}_least$suffix $clock $transition $kind {*}$least
        record ${edge}_greatest$suffix $clock $transition $kind {*}$greatest
    }
}

proc kinds {clock} {
    global sinks
    lmap key [dict keys $sinks $clock,*] { lindex [split $key ,] 1 }
}

# worst_slew CLOCK: the slowest edge at any sink of the clock
proc worst_slew {clock} {
    global sinks
    set worst {0 ""}
    foreach kind [kinds $clock] {
        foreach pin [dict get $sinks $clock,$kind] {
            set slew [get_property $pin slew_max]
            if {$slew > [lindex $worst 0]} {
                set worst [list $slew [get_full_name $pin]]
            }
        }
    }
    return $worst
}

# The clock ports see the transition that the port step found
set ports [open $::env(PORTS)]
set assumed {}
foreach line [lrange [split [string trim [read $ports]] \n] 1 end] {
    lassign [split $line ,] figure clock - - value
    if {$figure eq "transition_rise"} {
        dict set assumed $clock $value
    }
}
close $ports

# With derates, as the constraints time the level
dict for {clock port} $clock_ports {
    set transition [dict get $assumed $clock]
    set_input_transition $transition [get_ports $port]
}
dict for {clock port} $clock_ports {
    set transition [dict get $assumed $clock]
    foreach kind [kinds $clock] {
        extremes $clock $kind $transition _derated
    }
}

# Worst skew on timed paths, from the layout database only, since in the flat session of the top the static
# timer printed an empty report. The static timer's report also stops on -clocks, so every clock is
# reported at once and the sections are read apart.
if {$step ne "flat"} {
    foreach check {setup hold} {
        with_output_to_variable text {report_clock_skew -$check -include_internal_latency -digits 4}
        puts $text
        set found {}
        foreach line [split $text \n] {
            if {[regexp {^Clock (\S+)} $line -> clock]} {
                set source ""
                set target ""
            }
            regexp {source latency (\S+)} $line -> source
            regexp {target latency (\S+)} $line -> target
            if {[regexp "^\\s*(-?\[0-9.\]+) $check skew" $line -> skew]} {
                record ${check}_skew $clock [dict get $assumed $clock] timed_paths $skew "$source -> $target"
                lappend found $clock
            }
        }
        foreach clock [dict keys $clock_ports] {
            if {$clock ni $found} {
                puts "Error: no $check skew for $clock"
                exit 1
            }
        }
    }
}

# Without derates, at the assumed transition and over the range of the timing model's index
unset_timing_derate
set steps {0 5 10 20 40 80 160 320}
if {$step eq "flat"} {
    set steps {}
}
dict for {clock port} $clock_ports {
    set transition [dict get $assumed $clock]
    set_input_transition $transition [get_ports $port]
    foreach kind [kinds $clock] {
        extremes $clock $kind $transition
    }
    record worst_slew $clock $transition sinks {*}[worst_slew $clock]
    foreach kind [kinds $clock] {
        record count $clock $transition $kind [llength [dict get $sinks $clock,$kind]]
    }
    with_output_to_variable text {report_clock_latency -clocks $clock -include_internal_latency -digits 4}
    if {[regexp {(-?[0-9.]+) +(-?[0-9.]+) latency} $text -> least greatest]} {
        record timer_rise_least $clock $transition all $least
        record timer_rise_greatest $clock $transition all $greatest
    }
    foreach transition $steps {
        set_input_transition $transition [get_ports $port]
        foreach kind [kinds $clock] {
            extremes $clock $kind $transition
        }
    }

    if {$step eq "flat"} {
        continue
    }

    # Largest transition at the port: no pin over its limit that was within it at an ideal edge, and no
    # sink slower than sign-off's 60 ps clock slew where none was
    set_input_transition 0 [get_ports $port]
    set violations [sta::max_slew_violation_count]
    set slowest [lindex [worst_slew $clock] 0]
    set limit 60.0
    set low 0.0
    set high 2000.0
    while {$high - $low > 0.05} {
        set middle [expr {($low + $high) / 2}]
        set_input_transition $middle [get_ports $port]
        set within [expr {[sta::max_slew_violation_count] <= $violations}]
        if {$slowest <= $limit && [lindex [worst_slew $clock] 0] > $limit} {
            set within 0
        }
        if {$within} {
            set low $middle
        } else {
            set high $middle
        }
    }
    set_input_transition $low [get_ports $port]
    record max_transition $clock $low sinks [lindex [worst_slew $clock] 0]
    foreach kind [kinds $clock] {
        extremes $clock $kind $low
    }
    set_input_transition $high [get_ports $port]
    with_output_to_variable text {report_check_types -max_slew -violators -digits 4}
    set reason [lindex [regexp -inline -line {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $text] 1]
    if {$reason eq ""} {
        set reason [lindex [worst_slew $clock] 1]
    }
    record max_transition_bound $clock $high sinks [lindex [worst_slew $clock] 0] $reason
    set_input_transition [dict get $assumed $clock] [get_ports $port]
}
close $output
