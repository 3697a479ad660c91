# Setup and hold of a routed wse_top on its extracted wires, one corner and mode a session,
# overall and on the paths through the pins that the revision B ECO rewired

source flow/settings.tcl
set def_file $::env(ECO_TIMING_DEF)
set spef_file $::env(ECO_TIMING_SPEF)
set pins_file $::env(ECO_TIMING_PINS)
set corner $::env(ECO_TIMING_CORNER)
set mode $::env(ECO_TIMING_MODE)
set sdc_file constraints/wse_top.$mode.sdc

set sram_libs [lsearch -all -inline $slow_libs *sky130_sram_*]
set corner_libs [dict create \
    slow $slow_libs \
    fast $fast_libs \
    typical [concat $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $sram_libs]]

# A step that stops on an error fails the run
if {[catch {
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
    read_spef $spef_file
} message]} {
    puts "FAIL eco-timing $mode $corner: cannot read the layout: $message"
    exit 1
}

proc worst {delay args} {
    set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return none
    }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

# Change a: the outputs of the cells whose contested input was tied.
# Change b: the D pins that the change rewired, the new flops' among them.
set through [dict create a {} b {}]
set ends [dict create a {} b {}]
set stream [open $pins_file]
foreach line [split [read $stream] \n] {
    if {[llength $line] < 3} {
        continue
    }
    lassign $line change inst pin
    set cell [get_cells -quiet [string map {\\ {}} $inst]]
    if {$cell eq ""} {
        puts "FAIL eco-timing $mode $corner: no cell $inst in $def_file"
        exit 1
    }
    if {$change eq "a"} {
        dict lappend through a {*}[get_pins -of_objects $cell -filter "direction == output"]
    } elseif {$pin eq "D"} {
        dict lappend ends b {*}[get_pins -of_objects $cell -filter "name == D"]
    }
}
close $stream

puts [format "eco-timing %s %s: setup %s ns, hold %s ns" $mode $corner [worst max] [worst min]]
puts [format "  change a: setup %s ns, hold %s ns" \
    [worst max -through [dict get $through a]] [worst min -through [dict get $through a]]]
puts [format "  change b: setup %s ns, hold %s ns" \
    [worst max -to [dict get $ends b]] [worst min -to [dict get $ends b]]]
report_checks -path_delay max -through [dict get $through a] -digits 3
report_checks -path_delay max -to [dict get $ends b] -digits 3
exit 0
