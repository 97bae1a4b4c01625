# Flat timing of the top with every tile's own netlist and parasitics in one mode: setup at SS, hold at FF

set top $::env(TOP)
set tile $::env(TILE)
set top_netlist $::env(TOP_NETLIST)
set tile_netlist $::env(TILE_NETLIST)
set top_parasitics $::env(TOP_PARASITICS)
set tile_parasitics $::env(TILE_PARASITICS)
set mode $::env(MODE)
set constraints $::env(CONSTRAINTS)
set pending_file $::env(PENDING)
set platform $::env(FLOW_HOME)/platforms/asap7

set passed 0
set failed 0
set open 0
set listed {}
set pending {}

proc result {name ok figure {reason ""}} {
    global passed failed open listed pending mode
    set name $mode.$name
    set key own.flat_timing.$name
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
        if {[string match own.flat_timing.$mode.* $key]} {
            lappend pending $key
        }
    }
    close $handle
} else {
    result pending 0 - "no pending list at $pending_file"
}

set missing {}
foreach file [list $top_netlist $tile_netlist $top_parasitics $tile_parasitics] {
    if {![file exists $file]} {
        lappend missing $file
    }
}
if {![file exists [format $constraints $mode]]} {
    lappend missing [format $constraints $mode]
}
if {[llength $missing]} {
    result inputs 0 - "missing [join $missing {, }]"
    finish
}

# Libraries of both corners
set corners {SS FF}
foreach corner $corners {
    set libraries($corner) {}
    foreach flavour {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            lappend libraries($corner) [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*]] 0]
        }
    }
    # The SRAM has only a typical view, which serves both corners.
    lappend libraries($corner) $platform/lib/NLDM/fakeram7_64x256.lib
}
foreach library [lsort -unique [concat $libraries(SS) $libraries(FF)]] {
    read_liberty $library
}

# Netlists of both levels, linked at the top. A session with a layout database links from the
# cells' LEF views and keeps the hierarchy, which read_spef -path needs for the tiles' port nets.
if {[info commands read_lef] ne ""} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef [lindex [glob $platform/lef/asap7sc7p5t_28_${flavour}_1x_*.lef] 0]
    }
    read_lef $platform/lef/fakeram7_64x256.lef
}
read_verilog $tile_netlist
read_verilog $top_netlist
if {[info commands read_lef] ne ""} {
    link_design -hier $top
} else {
    link_design $top
}

# Scenes of both corners
define_scene SS -liberty $libraries(SS)
define_scene FF -liberty $libraries(FF)

# Parasitics of the top, then of each tile at its instance
read_spef $top_parasitics
set tiles {}
foreach cell [get_cells *] {
    if {[string match $tile* [get_property $cell ref_name]]} {
        lappend tiles [get_full_name $cell]
    }
}
if {[llength $tiles] == 0} {
    result tiles 0 - "no $tile instance in $top_netlist"
    finish
}
foreach instance $tiles {
    read_spef -path $instance $tile_parasitics
}
result tiles 1 "[llength $tiles] instances of $tile"

# The top's hand-off constraints of the mode, as its own timer wrote them from the routed top. Their port
# budgets count from a named register of the top, the one whose clock arrival is nearest the top's
# mean; read as source constraints in the flat design they would count from a mean that takes in the
# tiles' own registers, some 14 to 18 ps earlier. Each mode has a session of its own.
read_sdc [format $constraints $mode]
set_propagated_clock [all_clocks]

# Setup at SS and hold at FF
foreach {check corner delay} {setup SS max hold FF min} {
    set paths [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
    set name $check.$corner
    if {[llength $paths] == 0} {
        result $name 0 - "no timed path"
        continue
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    set slack [get_property $worst slack]
    set figure [format "%.1f ps" $slack]
    if {$slack < 0} {
        set endpoint [get_full_name [get_property $worst endpoint]]
        set startpoint [get_full_name [get_property $worst startpoint]]
        result $name 0 $figure "negative slack from $startpoint to $endpoint"
    } else {
        result $name 1 $figure
    }
}
finish
