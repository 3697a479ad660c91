# Trials of the routed ECO stage (flow/eco.tcl)
# laypnr takes a round back with its wiring and parasitics, so that a round
# that leaves timing worse costs nothing but its run time.
proc trial_begin {} {
    begin_trial
}

proc trial_end {keep} {
    if {$keep} {
        end_trial -keep
    } else {
        end_trial -undo
    }
}
