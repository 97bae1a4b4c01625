# Copy of a netlist with one gate broken, for the check's self-test
#   tclsh break_gate.tcl SOURCE TARGET [port|deep] [-skip PORTS]
# port: the buffer or inverter that drives the first output port found, turned into the other one
# deep: the first two-input AND, made an OR

lassign $argv source target place
if {$place eq ""} {
    set place port
}
set skip {}
if {[lindex $argv 3] eq "-skip"} {
    set skip [lindex $argv 4]
}

set file [open $source]
set text [read $file]
close $file

if {$place eq "deep"} {
    # Both cells have the pins A, B and Y in every drive strength of the kit
    set pattern {(?:^|\n)\s*(AND2(x\d+_ASAP7_75t_[LR]))\s+(\\\S+|\w+)}
    if {![regexp -indices $pattern $text -> cell strength instance]} {
        error "$source: no two-input AND"
    }
    set name [string range $text {*}$instance]
    set text [string replace $text {*}$cell "OR2[string range $text {*}$strength]"]
    puts "$target: $name is now an OR"
} elseif {$place eq "port"} {
    # Output ports of the first module, in their order
    if {![regexp -indices {\mmodule\s+\S+\s*\([^)]*\)\s*;} $text header]} {
        error "$source: no module"
    }
    set end [string first endmodule $text [lindex $header 1]]
    set ports {}
    foreach {-> name} [regexp -all -inline {\moutput\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*;} \
            [string range $text [lindex $header 1] $end]] {
        if {$name ni $skip} {
            lappend ports $name
        }
    }

    # First port driven by a buffer or an inverter; both have the pins A and Y
    set found 0
    foreach port $ports {
        set start 0
        while {[regexp -indices -start $start "\\.Y\\(\\s*$port\\M(?:\\\[\\d+\\\])?\\s*\\)" $text pin]} {
            set start [lindex $pin 1]
            set statement [expr {[string last ";" $text [lindex $pin 0]] + 1}]
            set pattern {\A\s*((?:BUF|HB|INV)\w*?)(x\w+_ASAP7_75t_([LRS]))\s+(\\\S+|\w+)}
            if {[regexp -indices -start $statement $pattern $text -> family strength flavour instance] &&
                [lindex $family 0] >= $statement} {
                set found 1
                break
            }
        }
        if {$found} {
            break
        }
    }
    if {!$found} {
        error "$source: no output port driven by a buffer or an inverter"
    }
    set old [string range $text [lindex $family 0] [lindex $strength 1]]
    set new [expr {[string match INV* $old] ? "BUFx2" : "INVx2"}]_ASAP7_75t_[string range $text {*}$flavour]
    set name [string range $text {*}$instance]
    set driven [string range $text {*}$pin]
    set text [string replace $text [lindex $family 0] [lindex $strength 1] $new]
    puts "$target: $name ($old) driving $driven is now $new"
} else {
    error "break_gate.tcl: place $place is neither port nor deep"
}

set file [open $target w]
puts -nonewline $file $text
close $file
