lassign $argv source target
if {$target eq ""} {
    puts stderr "usage: equiv_mutate.tcl NETLIST COPY"
    exit 2
}

set file [open $source]
set text [read $file]
close $file

# FIRST AND GATE INTO A REGISTER BECOMES OR
# The gate must drive a register's data pin, so that the change shows as a next-state difference. A gate in
# front of a clock gate's enable changes which registers pair, and the check then gives no answer.
set register_inputs [dict create]
foreach {match body} [regexp -all -inline {(?:DFF|SDF)\w*\s+\S+\s*\(([^;]*)\);} $text] {
    if {[regexp {\.D\(\s*(\S+?)\s*\)} $body -> net]} { dict set register_inputs $net 1 }
}
set chosen ""
foreach {match cell name body} [regexp -all -inline -indices {(AND2x2)_ASAP7_75t_[A-Z]+\s+(\S+)\s*\(([^;]*)\);} $text] {
    if {![regexp {\.Y\(\s*(\S+?)\s*\)} [string range $text {*}$body] -> net]} continue
    if {![dict exists $register_inputs $net]} continue
    set chosen [string range $text {*}$name]
    set text [string replace $text {*}$cell OR2x2]
    break
}
if {$chosen eq ""} {
    puts stderr "no AND2x2 gate drives a register in $source"
    exit 1
}

set file [open $target w]
puts -nonewline $file $text
close $file
puts "changed $chosen from AND2x2 to OR2x2 in $target"
