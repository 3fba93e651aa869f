lassign $argv source target
if {$target eq ""} {
    puts stderr "usage: equiv_mutate.tcl NETLIST COPY"
    exit 2
}

set file [open $source]
set text [read $file]
close $file

# FIRST AND GATE BECOMES OR
if {![regexp -line -indices {^\s*(AND2x2)_ASAP7_75t_[A-Z]+\s+(\S+)} $text -> cell instance]} {
    puts stderr "no AND2x2 gate in $source"
    exit 1
}
set name [string range $text {*}$instance]
set text [string replace $text {*}$cell OR2x2]

set file [open $target w]
puts -nonewline $file $text
close $file
puts "changed $name from AND2x2 to OR2x2 in $target"
