# Copy of a flat netlist for the equivalence check, with scan ports taken off
#   tclsh netlist_copy.tcl SOURCE TARGET TOP [-drop_outputs PORTS]
# -drop_outputs makes outputs of TOP into plain wires.

set options [dict create -drop_outputs {}]
lassign $argv source target top
foreach {option value} [lrange $argv 3 end] {
    dict set options $option $value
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

set file [open $target w]
puts -nonewline $file "[string range $text 0 [expr {[lindex $header 0] - 1}]]$head$body[string range $text $end end]"
close $file
