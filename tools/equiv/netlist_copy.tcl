# Copy of a flat netlist for the equivalence check, with scan ports taken off
#   tclsh netlist_copy.tcl SOURCE TARGET TOP [-drop_outputs PORTS] [-tie {CELL PIN WIDTH} ...]
# -drop_outputs makes outputs of TOP into plain wires. -tie holds an input pin of every instance of
# CELL at 0.

set options [dict create -drop_outputs {} -tie {}]
lassign $argv source target top
foreach {option value} [lrange $argv 3 end] {
    if {$option eq "-tie"} {
        dict lappend options -tie $value
    } else {
        dict set options $option $value
    }
}

set file [open $source]
set text [read $file]
close $file

# Port list of the top module
if {![regexp -indices "module\\s+\\\\?$top\\s*\\((\[^)\]*)\\)\\s*;" $text header list]} {
    error "no module $top in $source"
}
set ports [dict get $options -drop_outputs]
set names [lmap name [split [string range $text {*}$list] ","] {string trim $name}]
set kept [lmap name $names {expr {$name in $ports ? [continue] : $name}}]
if {[llength $kept] != [llength $names] - [llength $ports]} {
    error "$source: $top lacks one of the ports $ports"
}
set head "[string range $text [lindex $header 0] [expr {[lindex $list 0] - 1}]][join $kept {, }]);"
set end [string first endmodule $text [lindex $header 1]]
set body [string range $text [expr {[lindex $header 1] + 1}] [expr {$end - 1}]]

# Dropped outputs become wires of the same width
foreach port $ports {
    set pattern "\\moutput\\s+(?:wire\\s+)?(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;"
    if {![regexp -indices $pattern $body declaration width]} {
        error "$source: no output declaration of $port"
    }
    set range [expr {[lindex $width 0] < 0 ? "" : [string range $body {*}$width]}]
    set body [string replace $body {*}$declaration "wire $range$port;"]
}

# Tied pins
# Names in these netlists hold no parentheses, so a connection ends at the first one that closes.
foreach tie [dict get $options -tie] {
    lassign $tie cell pin width
    set count 0
    set start 0
    while {[regexp -indices -start $start "(?:^|\\n)\\s*$cell\\s+(?:\\\\\\S+|\\w+)\\s*\\(" $body instance]} {
        set close [string first ");" $body [lindex $instance 1]]
        if {![regexp -indices -start [lindex $instance 1] "\\.$pin\\s*\\((\[^)\]*)\\)" $body connection net]
                || [lindex $connection 0] > $close} {
            error "$source: an instance of $cell has no pin $pin"
        }
        set body "[string range $body 0 [lindex $net 0]-1]$width'b0[string range $body [lindex $net 1]+1 end]"
        set start [expr {[lindex $net 0] + 1}]
        incr count
    }
    if {$count == 0} {
        error "$source: no instance of $cell"
    }
}

set file [open $target w]
puts -nonewline $file "[string range $text 0 [expr {[lindex $header 0] - 1}]]$head$body[string range $text $end end]"
close $file
