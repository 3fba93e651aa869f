source [file join [file dirname [info script]] .. checks def_reader.tcl]

# CELLS BY UNIT
# Counts the netlist's cells by the first level of their instance path, and by the second level inside the
# linking unit. Cells that synthesis made at the top count under (top).
set cells [read_netlist_cells [lindex $argv 0]]
set counts {}
set areas {}
dict for {name master} $cells {
    set path [split [string trimleft $name \\] .]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
    if {$unit eq "u_linking" && [llength $path] > 2} {
        set unit u_linking.[regsub {\[\d+\]$} [lindex $path 1] {}]
    }
    regsub {\[\d+\]$} $unit {} unit
    dict incr counts $unit
}
set total 0
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts [format "%-28s %7d" $unit $count]
    incr total $count
}
puts [format "%-28s %7d" total $total]
