# Fill, final DEF and netlist, routed timing and the summary of wse_top

source flow/settings.tcl
source flow/modes.tcl
source flow/extraction.tcl
file mkdir build/final

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db build/eco/wse_top.odb
set ::clock_tree_built 1
add_shift_mode
source $platform_dir/setRC.tcl
source build/eco/figures.tcl

# Fill after detailed routing, where the decaps did not fit
filler_placement $fill_cells
global_connect
check_placement

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "$unconnected supply pins are on no net"
}

# The sign-off command reads this DEF; extraction below drops the router's
# patches, so the database and DEF are written first
write_db build/final/wse_top.odb
write_def build/final/wse_top.def
write_verilog -remove_cells [concat $tap_master $decap_cells $fill_cells] build/final/wse_top.v

# Routed timing of both modes on extracted wires; wse_top.spef holds the
# slow corner's parasitics
extract_corners build/final [dict create slow build/final/wse_top.spef fast build/final/wse_top.fast.spef]
read_mode_parasitics build/final/wse_top.spef build/final/wse_top.fast.spef
set slacks [mode_slacks]
print_mode_slacks "Routed timing" $slacks
set figures [dict create]
foreach corner {slow fast} {
    foreach kind {setup hold} {
        dict set figures $kind $corner [dict get $slacks $corner $kind]
    }
    foreach clock {clk pclk} {
        set path [find_timing_paths -path_delay max -corner $corner -path_group $clock -sort_by_slack]
        puts [format "    %s setup %.3f ns" $clock [get_property [lindex $path 0] slack]]
    }
}
set tns 0.0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
}
# The skew report counts the clock gates, which the tree reaches 2 ns
# before their registers on purpose; the latency report gives the spread
# over the registers alone
puts "Clock skew"
foreach corner {slow fast} {
    report_clock_skew -clock clk -corner $corner -digits 3
    report_clock_latency -clock {clk pclk} -corner $corner -digits 3
}
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3

# Area and utilization as the plan counts them: standard cells and taps,
# no fill or decap, over the core less the macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] ni [concat $decap_cells $fill_cells]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

set summary [open build/final/summary.txt w]
puts $summary [format "setup_wns_slow_ns %.3f" [expr {min(0.0, [dict get $figures setup slow])}]]
puts $summary [format "setup_tns_slow_ns %.3f" $tns]
puts $summary [format "setup_worst_slack_slow_ns %.3f" [dict get $figures setup slow]]
puts $summary [format "hold_worst_slack_fast_ns %.3f" [dict get $figures hold fast]]
puts $summary [format "setup_worst_slack_shift_slow_ns %.3f" [dict get $slacks shift_slow setup]]
puts $summary [format "hold_worst_slack_shift_fast_ns %.3f" [dict get $slacks shift_fast hold]]
puts $summary "slew_load_misses $slew_load_misses"
puts $summary "global_route_overflow $route_overflow"
puts $summary "router_violations $route_violations"
puts $summary "unrouted_nets $unrouted_nets"
puts $summary "antenna_violations $antenna_violations"
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "utilization_pct %.1f" $utilization]
close $summary
set summary [open build/final/summary.txt]
puts "Summary"
puts [string trimright [read $summary]]
close $summary
