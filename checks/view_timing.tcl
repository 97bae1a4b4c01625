# Hand-off views of one level read back in the static timer, at one corner

set role $::env(ROLE)
set level $::env(LEVEL)
set corner $::env(CORNER)
set netlist $::env(NETLIST)
set constraints $::env(CONSTRAINTS)
set ports_file $::env(PORTS)
set work $::env(WORK)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $work

set passed 0
set failed 0

proc result {name ok figure {reason ""}} {
    global passed failed level corner role
    set name $level.$corner.$role.$name
    if {$ok} {
        incr passed
        puts "PASS $name $figure"
    } else {
        incr failed
        puts [string trim "FAIL $name $figure $reason"]
    }
}

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed ? 1 : 0}]
}

# judged NAME ALLOWED COMMAND...: runs a read and fails it on an error or on any warning that does
# not match the pattern ALLOWED
proc judged {name allowed args} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $args} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    set complaints {}
    foreach line [split $text \n] {
        if {[regexp {^(Warning|Error)} $line] && ($allowed eq "" || ![regexp -- $allowed $line])} {
            lappend complaints $line
        }
    }
    if {$status} {
        lappend complaints "Error: $message"
    }
    set figure "[llength $complaints] warnings or errors"
    result $name [expr {[llength $complaints] == 0}] $figure [join [lrange $complaints 0 2] "; "]
    return [expr {$status == 0}]
}

# port_budgets SDC COPY CELLS: a copy of the hand-off SDC in which the port budgets count from the
# clock at its port, since the shell of the model has no inner register for them to count from. The
# timer crashed when such delays were unset and set again, so a session that compares reads only
# this copy. CELLS 0 drops the lines that name library cells or the design, which the shell lacks.
proc port_budgets {sdc copy cells} {
    set source [open $sdc]
    set sink [open $copy w]
    foreach line [split [read $source] \n] {
        if {!$cells && ([string match *get_lib_cells* $line] || [string match current_design* $line])} {
            continue
        }
        regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line "" line
        puts $sink $line
    }
    close $source
    close $sink
    return $copy
}

set missing {}
set view_libs $::env(VIEW_LIBS)
foreach file [concat $netlist $constraints $::env(MACRO_LIBS) $view_libs] {
    if {![file exists $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    result inputs 0 - "missing [join $missing {, }]"
    finish
}

# Kit libraries of the corner. The SRAM has only a typical view, which serves every corner.
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*]] 0]
    }
}
foreach library $::env(MACRO_LIBS) {
    read_liberty $library
}
foreach library $view_libs {
    judged liberty.[file tail $library] "" read_liberty $library
}

if {$role eq "netlist"} {
    # Netlist, linked. The kit's fill and tap cells have no timing view and stay black boxes.
    set physical {}
    foreach flavour {L R SL} {
        set lef [open [lindex [glob $platform/lef/asap7sc7p5t_28_${flavour}_1x_*.lef] 0]]
        set macro ""
        foreach line [split [read $lef] \n] {
            if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
                continue
            }
            if {[regexp {^\s*CLASS\s+CORE\s+(SPACER|WELLTAP)} $line]} {
                lappend physical $macro
            }
        }
        close $lef
    }
    set allowed "^Warning 198: .* module ([join $physical |]) not found\\. Creating black box"
    read_verilog $netlist
    if {![judged link $allowed link_design $level]} {
        finish
    }
    judged spef.[file tail $::env(PARASITICS)] "" read_spef $::env(PARASITICS)
    if {$ports_file eq ""} {
        foreach sdc $constraints {
            judged sdc.[file tail $sdc] "" read_sdc $sdc
        }
    } else {
        judged sdc.[file tail $constraints] "" read_sdc [port_budgets $constraints $work/${level}_netlist.sdc 1]
    }
} else {
    # Port declarations of the level, from the head of its netlist
    set handle [open $netlist]
    set declarations {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([\w$]+)\s*;} $line -> direction range name]} {
            lappend declarations [list $direction [string trim $range] $name]
        } elseif {[llength $declarations] && [regexp {^\s*(wire|\w+\s+\S+\s*\()} $line]} {
            break
        }
    }
    close $handle
    if {[llength $declarations] == 0} {
        result ports 0 - "no port declarations at the head of $netlist"
        finish
    }

    # One instance of the model, its pins wired to ports of the same names as the netlist's
    set shell $work/${level}_shell.v
    set handle [open $shell w]
    puts $handle "module ${level}_shell ([join [lmap declaration $declarations {lindex $declaration 2}] {, }]);"
    foreach declaration $declarations {
        puts $handle "  [string trim [join $declaration { }]];"
    }
    set connections [lmap declaration $declarations {format ".%s(%s)" [lindex $declaration 2] [lindex $declaration 2]}]
    puts $handle "  $level model ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $shell
    if {![judged link "" link_design ${level}_shell]} {
        finish
    }
    judged sdc.[file tail $constraints] "" read_sdc [port_budgets $constraints $work/${level}_shell.sdc 0]
}

if {$ports_file eq ""} {
    finish
}

# Worst setup and hold slack at each port, from the timer's slack at the port itself, and that of
# port-to-port paths alone
proc slack {object property} {
    set value [get_property $object $property]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return -
    }
    return [format %.2f $value]
}
foreach delay {max min} {
    set through($delay) {}
    foreach path [find_timing_paths -from [all_inputs] -to [all_outputs] -path_delay $delay \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set start [get_full_name [get_property $path startpoint]]
        set value [get_property $path slack]
        if {![dict exists $through($delay) $start] || $value < [dict get $through($delay) $start]} {
            dict set through($delay) $start $value
        }
    }
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set table [open $ports_file w]
puts $table "# port direction setup hold setup_to_port hold_to_port"
set timed 0
set unwired {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set row [list [slack $port slack_max] [slack $port slack_min]]

    # A port that nothing is wired to, or that case analysis holds, reads a slack without a path
    set filter [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    if {[llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] == 0} {
        set row {- -}
        lappend unwired $name
    } elseif {$row eq {0.00 0.00} && [llength [find_timing_paths $filter $port -group_path_count 1]] == 0} {
        set row {- -}
    }
    foreach delay {max min} {
        if {[dict exists $through($delay) $name]} {
            lappend row [format %.2f [dict get $through($delay) $name]]
        } else {
            lappend row -
        }
    }
    if {[lindex $row 0] ne "-" || [lindex $row 1] ne "-"} {
        incr timed
    }
    puts $table "$name [get_property $port direction] [join $row { }]"
}
close $table
if {[llength $unwired]} {
    puts "note: [llength $unwired] ports are wired to nothing: [join [lrange $unwired 0 3] {, }]"
}
result ports [expr {$timed > 0}] "$timed ports timed, table in $ports_file"
finish
