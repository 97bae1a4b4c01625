# Copy of a netlist with its first two-input AND made an OR, for the check's self-test
#   tclsh break_gate.tcl SOURCE TARGET

lassign $argv source target

set file [open $source]
set text [read $file]
close $file

# Both cells have the pins A, B and Y in every drive strength of the kit
set pattern {(?:^|\n)\s*(AND2(x\d+_ASAP7_75t_[LR]))\s+(\\\S+|\w+)}
if {![regexp -indices $pattern $text -> cell strength instance]} {
    error "$source: no two-input AND"
}
set name [string range $text {*}$instance]
set text [string replace $text {*}$cell "OR2[string range $text {*}$strength]"]
puts "$target: $name is now an OR"

set file [open $target w]
puts -nonewline $file $text
close $file
