# STAGED REPAIR SETTINGS
# laypnr's own settings for the late change's staged repair, which flow/eco_edit.tcl applies through these
# procedures. set_effort top runs the most rounds of repair, and -close_reachable keeps a repair that leaves
# the clock missed working on the endpoints within reach, for area and time.
proc ::eco_repair_start {} {
    set_effort high
    set_opt_config -close_reachable 1
}

proc ::eco_repair_last_steps {} {
    set_effort top
}

proc ::eco_repair_end {} {
    set_effort normal
}
