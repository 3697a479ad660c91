# Clock tree slew on the routed layout, one corner and mode a session

source flow/settings.tcl
set def_file build/final/wse_top.def
set spef_file build/final/wse_top.spef
set corner slow
set mode func
if {[info exists ::env(CLOCK_SLEW_DEF)]} {
    set def_file $::env(CLOCK_SLEW_DEF)
}
if {[info exists ::env(CLOCK_SLEW_SPEF)]} {
    set spef_file $::env(CLOCK_SLEW_SPEF)
}
if {[info exists ::env(CLOCK_SLEW_CORNER)]} {
    set corner $::env(CLOCK_SLEW_CORNER)
}
if {[info exists ::env(CLOCK_SLEW_MODE)]} {
    set mode $::env(CLOCK_SLEW_MODE)
}
set sdc_file constraints/wse_top.$mode.sdc

# The SRAMs have a typical view only, which every corner reads
set sram_libs [lsearch -all -inline $slow_libs *sky130_sram_*]
set corner_libs [dict create \
    slow $slow_libs \
    fast $fast_libs \
    typical [concat $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $sram_libs]]

# The sign-off command holds clock pins to 150 ps at typical
set typical_watch 0.15

# A step that stops on an error fails the check
if {[catch {
    if {![dict exists $corner_libs $corner]} {
        error "no corner $corner"
    }
    if {![file exists $sdc_file]} {
        error "no constraints for mode $mode ($sdc_file)"
    }
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_def $def_file
    set ::clock_tree_built 1
    read_sdc $sdc_file
    # A limit from the environment replaces the constraints' own, so that
    # the timer applies it
    if {[info exists ::env(CLOCK_SLEW_LIMIT)]} {
        set_max_transition $::env(CLOCK_SLEW_LIMIT) [current_design]
    }
    read_spef $spef_file
} message]} {
    puts "FAIL clock-slew $mode $corner: cannot read the layout: $message"
    exit 1
}

# Tree nets: the fan-out of both clock ports through buffers, inverters and
# clock gates, to the flop, clock gate and SRAM clock pins
proc passes_clock {cell} {
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell eq ""} {
        return 0
    }
    set name [get_property $lib_cell name]
    if {![dict exists $::passing $name]} {
        dict set ::passing $name [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter] ||
            [get_lib_pins -quiet */$name/GCLK] ne ""}]
    }
    return [dict get $::passing $name]
}
set passing [dict create]

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

set tree_nets {}
set queue {}
foreach port {clk pclk} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "FAIL clock-slew $mode $corner: no net on port $port"
        exit 1
    }
    lappend queue [get_nets [[$bterm getNet] getName]]
}
set seen [dict create]
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
        continue
    }
    dict set seen $name 1
    lappend tree_nets $net
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {![passes_clock $cell]} {
            continue
        }
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            set next [get_nets -quiet -of_objects $output]
            if {$next ne "" && $next ne "NULL"} {
                lappend queue $next
            }
        }
    }
}

# Slew and limit at each pin as the timer checks them, net by net
set checks [dict create]
set unchecked {}
foreach net $tree_nets {
    set expected {}
    foreach pin [get_pins -quiet -of_objects $net] {
        lappend expected [plain_name [get_full_name $pin]]
    }
    sta::redirect_string_begin
    report_check_types -max_slew -net $net -verbose -digits 4 -max_count [expr {[llength $expected] + 1}]
    set report [sta::redirect_string_end]
    foreach {- pin limit slew slack status} [regexp -all -inline -line \
            {^Pin (\S+) [v^]\nmax slew\s+(\S+)\nslew\s+(\S+)\n-+\nSlack\s+(\S+) \((\w+)\)} $report] {
        dict set checks [plain_name $pin] [list $slew $limit $status]
    }
    foreach pin $expected {
        if {![dict exists $checks $pin]} {
            lappend unchecked $pin
        }
    }
}

# Verdict
set worst ""
set over {}
set limits {}
set watched 0
dict for {pin check} $checks {
    lassign $check slew limit status
    if {$worst eq "" || $slew > [lindex $worst 0]} {
        set worst [list $slew $pin]
    }
    if {$status ne "MET"} {
        lappend over [list $slew $limit $pin]
    }
    if {$limit ni $limits} {
        lappend limits $limit
    }
    if {$slew > $typical_watch} {
        incr watched
    }
}
if {$worst eq ""} {
    puts "FAIL clock-slew $mode $corner: no slew check on the clock trees"
    exit 1
}
set limits [lsort -real $limits]
set limit_text [format "%.3f ns" [lindex $limits 0]]
if {[llength $limits] > 1} {
    set limit_text [format "%.3f to %.3f ns" [lindex $limits 0] [lindex $limits end]]
}
puts [format "clock-slew %s %s: %d clock pins on %d nets, worst %.3f ns at %s, limit %s" \
    $mode $corner [dict size $checks] [llength $tree_nets] [lindex $worst 0] [lindex $worst 1] $limit_text]
if {$corner eq "typical"} {
    puts [format "clock-slew %s %s: %d clock pins over %.3f ns (not judged here)" $mode $corner $watched $typical_watch]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
    lassign $entry slew limit pin
    puts [format "  over: %s %.3f ns, limit %.3f ns" $pin $slew $limit]
}
if {[llength $unchecked] > 0} {
    puts "  no slew check on [llength $unchecked] clock pins, first [join [lrange $unchecked 0 4] {, }]"
}
if {[llength $over] > 0 || [llength $unchecked] > 0} {
    set text "[llength $over] pins over"
    if {[llength $unchecked] > 0} {
        append text ", [llength $unchecked] pins without a slew check"
    }
    puts "FAIL clock-slew $mode $corner: $text"
    exit 1
}
puts "PASS clock-slew $mode $corner"
exit 0
