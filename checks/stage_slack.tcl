# Worst setup slack of each decoder stage of the routed tile, at the slow corner

set level $::env(LEVEL)
set database $::env(DATABASE)
set constraints $::env(SDC)
set parasitics $::env(PARASITICS)
set targets $::env(TARGETS)
set report_file $::env(REPORT)
set pending_file $::env(PENDING)
set platform $::env(FLOW_HOME)/platforms/asap7

set passed 0
set failed 0
set open 0
set listed {}
set pending {}

proc result {name ok figure {reason ""}} {
    global passed failed open listed pending
    set key own.stage_slack.$name
    if {$ok} {
        incr passed
        puts "PASS $name $figure"
    } elseif {$key in $pending} {
        incr open
        lappend listed $key
        puts [string trim "OPEN $name $figure $reason (listed as $key)"]
    } else {
        incr failed
        puts [string trim "FAIL $name $figure $reason"]
    }
}

proc finish {} {
    global passed failed open listed pending
    foreach key $pending {
        if {$key ni $listed} {
            incr failed
            puts "FAIL [string range $key 16 end] - listed as $key but passes or was not run"
        }
    }
    set line "$passed passed, $failed failed"
    if {$open} {
        append line ", $open open"
    }
    puts $line
    exit [expr {$failed ? 1 : 0}]
}

# Open items of this check
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] "\n"] {
        set key [lindex [regexp -inline {^\S+} $line] 0]
        if {[string match own.stage_slack.* $key]} {
            lappend pending $key
        }
    }
    close $handle
} else {
    result pending 0 - "no pending list at $pending_file"
}

# Inputs
foreach file [list $database $constraints $targets] {
    if {![file exists $file]} {
        result inputs 0 - "no $file"
        finish
    }
}
if {$parasitics ne "placement" && ![file exists $parasitics]} {
    result inputs 0 - "no $parasitics"
    finish
}

# Stages from the level's targets: each [[stage]] table with name, cycle and a list of registers
set stages {}
set handle [open $targets]
set in_stage 0
set key ""
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[string index $line 0] eq "\["} {
        set in_stage [expr {$line eq "\[\[stage\]\]"}]
        if {$in_stage} {
            lappend stages [dict create]
        }
        continue
    }
    if {!$in_stage} {
        continue
    }
    if {![regexp {^(\w+)\s*=\s*(.*)$} $line -> key value]} {
        result targets 0 - "cannot read line: $line"
        finish
    }
    set values [regexp -all -inline {'[^']*'|"[^"]*"} $value]
    set values [lmap word $values {string range $word 1 end-1}]
    if {[llength $values] == 0} {
        result targets 0 - "cannot read value: $line"
        finish
    }
    if {[string index $value 0] ne "\["} {
        set values [lindex $values 0]
    }
    set stage [lindex $stages end]
    dict set stage $key $values
    lset stages end $stage
}
close $handle
if {[llength $stages] == 0} {
    result targets 0 - "no \[\[stage\]\] in $targets"
    finish
}

# Layout, libraries and constraints at the slow corner
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*]] 0]
    }
}
read_db $database
if {$parasitics eq "placement"} {
    read_sdc $constraints
    estimate_parasitics -placement
    set source "estimated from the placement, ideal clocks"
} else {
    # The port budgets count from the mean arrival on the built tree, as in sign-off.
    read_spef $parasitics
    set ::clock_tree_built 1
    read_sdc $constraints
    set_propagated_clock [all_clocks]
    set source "from $parasitics, propagated clocks"
}

# Registers by stage
set names {}
foreach cell [all_registers -edge_triggered -cells] {
    dict set names [string map {\\ ""} [get_full_name $cell]] $cell
}
set staged {}
set table {}
foreach stage $stages {
    set name [dict get $stage name]
    set cells {}
    foreach pattern [dict get $stage registers] {
        set count 0
        dict for {register cell} $names {
            if {[regexp -- $pattern $register]} {
                lappend cells $cell
                dict lappend staged $register $name
                incr count
            }
        }
        if {$count == 0} {
            result stage.$name 0 - "pattern $pattern matches no register"
            set cells {}
            break
        }
    }
    if {[llength $cells] == 0} {
        lappend table [list $name - - [dict get $stage cycle]]
        continue
    }

    set cells [lsort -unique $cells]
    set paths [find_timing_paths -to $cells -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        result stage.$name 0 "[llength $cells] registers" "no timed path ends at them"
        lappend table [list $name [llength $cells] - [dict get $stage cycle]]
        continue
    }
    set slack [get_property [lindex $paths 0] slack]
    foreach path $paths {
        set slack [expr {min($slack, [get_property $path slack])}]
    }
    set figure [format "%.1f ps at %d registers, cycle %s" $slack [llength $cells] [dict get $stage cycle]]
    result stage.$name [expr {$slack >= 0}] $figure [expr {$slack < 0 ? "negative slack" : ""}]
    lappend table [list $name [llength $cells] [format %.1f $slack] [dict get $stage cycle]]
}

# Every register in exactly one stage
set outside {}
set twice {}
dict for {register cell} $names {
    if {![dict exists $staged $register]} {
        lappend outside $register
    } elseif {[llength [lsort -unique [dict get $staged $register]]] > 1} {
        lappend twice $register
    }
}
set figure "[expr {[dict size $names] - [llength $outside]}] of [dict size $names] registers"
set reason ""
if {[llength $outside]} {
    append reason "in no stage: [join [lrange $outside 0 3] {, }] "
}
if {[llength $twice]} {
    append reason "in two stages: [join [lrange $twice 0 3] {, }]"
}
result stages_cover_registers [expr {[llength $outside] + [llength $twice] == 0}] $figure $reason

# Table for the stage report
set handle [open $report_file w]
puts $handle "Setup slack by decoder stage, $level at SS, parasitics $source"
puts $handle ""
puts $handle [format "%-18s %9s %14s  %s" stage endpoints "worst slack ps" cycle]
foreach row $table {
    puts $handle [format "%-18s %9s %14s  %s" {*}$row]
}
close $handle
puts "note: table in $report_file"
finish
