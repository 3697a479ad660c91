# Slew at ss of every load pin over a floor, read four ways on one routed layout: the
# placement estimate, the global-route estimate, the flow's extraction and sign-off's

source flow/settings.tcl

set floor 0.8
set database $::env(CORRELATION_DB)
set flow_spef $::env(CORRELATION_FLOW_SPEF)
set signoff_spef $::env(CORRELATION_SIGNOFF_SPEF)
set report $::env(CORRELATION_REPORT)

if {[catch {
    foreach lib $slow_libs {
        read_liberty $lib
    }
    read_db $database
    set ::clock_tree_built 1
    read_sdc $func_sdc
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach spef [list $flow_spef $signoff_spef] {
        if {![file readable $spef]} {
            error "no parasitics file $spef"
        }
    }
} message]} {
    puts "FAIL slew-correlation: cannot read the layout: $message"
    exit 1
}
unset_case_analysis [get_ports {test_mode scan_en}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pins over the floor in the reading at hand
proc pins_over {} {
    set_max_transition $::floor [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 4
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line - pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc pin_slew {name} {
    set pin [get_pins $name]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# The global routes are made once, for the estimate from them
global_route -congestion_iterations $route_congestion_rounds -critical_nets_percentage 0

set readings [list \
    placed {estimate_parasitics -placement} \
    routed_estimate {estimate_parasitics -global_routing} \
    flow [list read_spef $flow_spef] \
    signoff [list read_spef $signoff_spef]]

set over [dict create]
dict for {reading command} $readings {
    {*}$command
    set pins [pins_over]
    puts "slew-correlation: $reading reads [llength $pins] pins over $floor ns"
    foreach pin $pins {
        dict set over $pin 1
    }
}

# Every reading's value for each pin that any reading put over the floor
set values [dict create]
dict for {reading command} $readings {
    {*}$command
    foreach pin [dict keys $over] {
        dict set values $pin $reading [pin_slew $pin]
    }
}

set stream [open $report w]
puts $stream "pin\tnet\tdriver\tmaster\trouted_um\tbox_um\t[join [dict keys $readings] \t]"
foreach pin [dict keys $over] {
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
    set box [$net getTermBBox]
    set driver {- -}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [list [[$term getInst] getName] [[[$term getInst] getMaster] getName]]
        }
    }
    set row [list $pin [$net getName] {*}$driver [format %.1f $length] \
        [format %.1f [expr {([$box dx] + [$box dy]) / double($dbu)}]]]
    foreach reading [dict keys $readings] {
        lappend row [format %.4f [dict get $values $pin $reading]]
    }
    puts $stream [join $row \t]
}
close $stream
puts "slew-correlation: [dict size $over] pins over $floor ns in at least one reading, in $report"
