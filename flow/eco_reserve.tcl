# Setup kept in hand for revision B at the registers that its patch extends

# Revision B's patch puts a mux2 in front of the D pins of these registers
# (flow/eco_revb.tcl), which costs about 0.8 ns at ss. While revision A is
# repaired, paths into them are timed to the clock period less eco_reserve,
# by a maximum delay that only the repairs read. It is taken off again for
# every report and judge, and the sign-off constraints are unchanged. On
# build 35 of run 19 read_data[1] was left with 0.13 ns, and the patch took
# it to -0.66 ns.
proc eco_reserve_pins {} {
    set all {}
    foreach register $::eco_reserve_registers {
        set pins [get_pins -quiet "[string map {[ \\[ ] \\]} $register]\$_*/D"]
        if {[llength $pins] != 1} {
            error "no single D pin of $register for the revision B reserve"
        }
        lappend all {*}$pins
    }
    return $all
}

proc reserve_eco_slack {} {
    set period [get_property [get_clocks clk] period]
    set_max_delay [expr {$period - $::eco_reserve}] -to [eco_reserve_pins]
}

proc release_eco_slack {} {
    unset_path_exceptions -to [eco_reserve_pins]
}
