# The flow's synthesis with every module border kept, so that wires with a keep attribute survive. Optimizing
# across the borders drops them.
rename set_keep_hierarchy set_keep_hierarchy_across
proc set_keep_hierarchy {args} {
    set_keep_hierarchy_across {*}[lsearch -all -inline -not -exact $args -across]
}
source [file join [file dirname [info script]] synth.tcl]
