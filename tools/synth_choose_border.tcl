# The flow's synthesis with the border of the successor choice kept whole: nothing is optimised across its
# ports, while every other border is treated as in synth.tcl. A later change of the choice then stays inside it.
# SYNTH_CHOOSE_BORDER picks how the module is built: in_place (at each of its places, with the design's times)
# or ports (once for all places). SYNTH_LIKE and SYNTH_BORDERS name the choices and port times of an earlier
# run, so that a change of the choice leaves the rest of the netlist as that run built it.
set border_mode in_place
if {[info exists ::env(SYNTH_CHOOSE_BORDER)]} {
    set border_mode $::env(SYNTH_CHOOSE_BORDER)
}
rename set_keep_hierarchy set_keep_hierarchy_flow
proc set_keep_hierarchy {args} {
    set_keep_hierarchy_flow {*}$args
    set_keep_hierarchy_flow -$::border_mode hsce_choose
}

rename synthesize synthesize_flow
proc synthesize {args} {
    foreach {option variable} {-like SYNTH_LIKE -borders SYNTH_BORDERS} {
        if {[info exists ::env($variable)] && $::env($variable) ne ""} {
            lappend args $option $::env($variable)
        }
    }
    synthesize_flow {*}$args
}

source [file join [file dirname [info script]] synth.tcl]

# RECORDS FOR A LATER RUN
report_choices > $::env(SYNTH_REPORTS)/choices.txt
report_borders > $::env(SYNTH_REPORTS)/borders.txt
