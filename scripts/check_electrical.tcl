# Slew and load limits on the routed layout, one corner and mode a session

source flow/settings.tcl
set def_file build/final/wse_top.def
set corner slow
set mode func
if {[info exists ::env(ELECTRICAL_DEF)]} {
    set def_file $::env(ELECTRICAL_DEF)
}
if {[info exists ::env(ELECTRICAL_CORNER)]} {
    set corner $::env(ELECTRICAL_CORNER)
}
if {[info exists ::env(ELECTRICAL_MODE)]} {
    set mode $::env(ELECTRICAL_MODE)
}
set spef_file [file join [file dirname $def_file] [expr {$corner eq "slow" ? "wse_top.spef" : "wse_top.$corner.spef"}]]
if {[info exists ::env(ELECTRICAL_SPEF)]} {
    set spef_file $::env(ELECTRICAL_SPEF)
}
set sdc_file constraints/wse_top.$mode.sdc

# A step that stops on an error fails the check
if {[catch {
    if {$corner ni {slow fast}} {
        error "no corner $corner"
    }
    if {![file exists $sdc_file]} {
        error "no constraints for mode $mode ($sdc_file)"
    }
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
    read_sdc $sdc_file
    read_spef $spef_file
} message]} {
    puts "FAIL electrical $mode $corner: cannot read the layout: $message"
    exit 1
}

# Both modes hold test_mode and scan_en by case analysis, and the timer
# then checks no net behind them. Lifted, every net has a slew.
unset_case_analysis [get_ports {test_mode scan_en}]

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
set report [sta::redirect_string_end]
set misses {}
foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line - pin limit value slack]} {
        lappend misses [list $slack $pin $value $limit]
    }
}

# Every signal net must carry a slew check, or a miss could hide
set unchecked 0
set checked 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            break
        }
    }
    if {$driver eq "" || [llength [$net getITerms]] < 2} {
        continue
    }
    set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {$pin eq ""} {
        continue
    }
    set slew [get_property $pin slew_max_rise]
    if {[string is double -strict $slew]} {
        incr checked
    } else {
        incr unchecked
    }
}

puts [format "electrical %s %s: %d nets with a slew, %d without, %d limit misses" \
    $mode $corner $checked $unchecked [llength $misses]]
foreach miss [lrange [lsort -real -index 0 $misses] 0 19] {
    lassign $miss slack pin value limit
    puts "  over: $pin $value against $limit"
}
if {[llength $misses] > 0 || $unchecked > 0 || $checked == 0} {
    puts "FAIL electrical $mode $corner"
    exit 1
}
puts "PASS electrical $mode $corner"
exit 0
