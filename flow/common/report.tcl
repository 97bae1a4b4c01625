# The flow's own final report of a routed level, for one mode: fault counts and worst slack at both
# corners, one figure a line under a heading for each kind, which checks/flow_report.py reads.
# Sourced by the level's report.tcl once the level's database, constraints and parasitics are loaded.

# Objects that the mode's constraints name and that match nothing
proc count_unmatched_queries {} {
    foreach command {get_ports get_pins get_cells get_nets get_clocks} {
        rename ::$command ::report_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [::report_COMMAND {*}$args]
            if {[llength $found] == 0 && [info level] <= 2} {
                incr ::unmatched_queries
                puts "report: COMMAND $args matches nothing"
            }
            return $found
        }]
    }
    set ::unmatched_queries 0
}

proc restore_queries {} {
    foreach command {get_ports get_pins get_cells get_nets get_clocks} {
        rename ::$command {}
        rename ::report_$command ::$command
    }
}

# Unconstrained endpoints, from the timer's own check of the constraints. The check also lists input
# ports that drive nothing, which end no path, and pins that only a path exception times (the reset
# ports' bound to their synchronizers), which have a path to them; neither is counted.
proc unconstrained_endpoints {file} {
    check_setup -unconstrained_endpoints -verbose > $file
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set count 0
    set listing 0
    foreach line $lines {
        if {[regexp {There are (\d+) unconstrained endpoints} $line]} {
            set listing 1
            continue
        }
        if {!$listing} {
            continue
        }
        if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
            set listing 0
            continue
        }
        set port [get_ports -quiet $name]
        if {[llength $port] > 0 && [get_property $port direction] eq "input"} {
            puts "report: $name, an input that drives nothing, is not counted"
            continue
        }
        set pin [expr {[llength $port] > 0 ? $port : [get_pins -quiet $name]}]
        if {[llength $pin] == 0} {
            error "report: the timer's unconstrained endpoint $name is not found"
        }
        if {[llength [find_timing_paths -to $pin -path_delay max]] > 0} {
            puts "report: $name is timed by a path exception"
            continue
        }
        puts "report: $name is unconstrained"
        incr count
    }
    return $count
}

# Macros outside the core, off the placement grid of their rows, or overlapping one another
proc illegal_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set count 0
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
            || [$box yMax] > [$core yMax] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "report: macro [$inst getName] outside the core or not fixed"
            incr count
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                puts "report: macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
                incr count
            }
        }
    }
    if {[catch {check_placement -verbose} message]} {
        puts "report: check_placement: $message"
        incr count
    }
    return $count
}

# Supply pins of cells and macros that no supply net reaches
proc unconnected_supply_pins {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr count
            }
        }
    }
    return $count
}

# Signal nets with two or more pins and no routed wire
proc unrouted_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}

# Router markers, from the router's own check of the whole routed level
proc router_markers {file} {
    layout_hook routed_checks $file
    if {![file exists $file]} {
        error "report: the router's check wrote no $file"
    }
    set handle [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

# Figures of one mode, kept for the run of the other mode
proc write_report_part {file mode counts slacks} {
    set handle [open $file w]
    dict for {name value} $counts {
        puts $handle "$name $mode $value"
    }
    dict for {key value} $slacks {
        puts $handle "$key $mode $value"
    }
    close $handle
}

proc read_report_part {file} {
    set handle [open $file]
    set figures {}
    foreach line [split [string trim [read $handle]] \n] {
        lappend figures $line
    }
    close $handle
    return $figures
}

# The report of both modes: counts that depend on the constraints are summed over the modes, the
# others are the layout's own and counted once
proc write_final_report {file parts} {
    set counts {unconstrained_endpoints unmatched_constraints illegal_macros unconnected_supply_pins
        unrouted_nets router_drc}
    set handle [open $file w]
    foreach name $counts {
        set total 0
        set found 0
        foreach part $parts {
            foreach line $part {
                if {[lindex $line 0] eq $name} {
                    incr total [lindex $line 2]
                    incr found
                }
            }
        }
        if {$found == 0} {
            error "report: no figure for $name"
        }
        puts $handle "== $name"
        puts $handle "$name: $total"
    }
    foreach name {setup_wns_ps hold_wns_ps} {
        puts $handle "== $name"
        foreach part $parts {
            foreach line $part {
                if {[lindex $line 0] eq $name} {
                    lassign $line -> corner mode value
                    puts $handle [format "%s %s %s: %.1f" $name $mode $corner $value]
                }
            }
        }
    }
    close $handle
}
