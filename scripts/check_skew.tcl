# Skew of clk at every corner on the routed layout, registers and SRAM clock pins

source flow/settings.tcl
set def_file build/final/wse_top.def
set spef_file build/final/wse_top.spef
set limit 0.7
set corner slow
if {[info exists ::env(SKEW_CORNER)]} {
    set corner $::env(SKEW_CORNER)
}
if {$corner eq "fast" && [file exists build/final/wse_top.fast.spef]} {
    set spef_file build/final/wse_top.fast.spef
}
if {[info exists ::env(SKEW_DEF)]} {
    set def_file $::env(SKEW_DEF)
}
if {[info exists ::env(SKEW_LIMIT)]} {
    set limit $::env(SKEW_LIMIT)
}

# A step that stops on an error fails the check
if {[catch {
    # one corner a session, so that no corner's delays mix with another's
    foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
        read_liberty $lib
    }
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_def $def_file
    set ::clock_tree_built 1
    read_sdc $func_sdc
    read_spef $spef_file
} message]} {
    puts "FAIL skew: cannot read the layout: $message"
    exit 1
}

# Sinks: flip-flop clock pins and SRAM clock pins on clk, not clock gates
set sinks {}
foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {[string match *dlclkp* [get_property [get_lib_cells -of_objects $cell] name]]} {
        continue
    }
    lappend sinks $pin
}
foreach pin [get_pins -hierarchical */clk0] {
    lappend sinks $pin
}
foreach pin [get_pins -hierarchical */clk1] {
    lappend sinks $pin
}

set failures 0
foreach corner [list $corner] {
    set earliest ""
    set latest ""
    set counted 0
    foreach pin $sinks {
        set arrival [get_property -object_type pin $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || ![string is double $arrival]} {
            continue
        }
        set clocks [get_property [get_property $pin clocks] name]
        if {[lsearch $clocks clk] < 0} {
            continue
        }
        incr counted
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival [get_full_name $pin]]
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
    }
    if {$counted == 0} {
        puts "FAIL skew $corner: no clk sink with an arrival"
        incr failures
        continue
    }
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set verdict [expr {$skew <= $limit ? "PASS" : "FAIL"}]
    puts [format "%s skew %s: %.3f ns over %d sinks (limit %.2f), earliest %s %.3f, latest %s %.3f" \
        $verdict $corner $skew $counted $limit [lindex $earliest 1] [lindex $earliest 0] \
        [lindex $latest 1] [lindex $latest 0]]
    if {$verdict eq "FAIL"} {
        incr failures
    }
}
exit [expr {$failures > 0}]
