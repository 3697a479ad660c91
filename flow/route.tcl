# Global and detailed routing of wse_top, with antenna repair and decaps

source flow/settings.tcl
source flow/modes.tcl
source tools/sizing.tcl
file mkdir build/route

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db build/cts/wse_top.odb
set ::clock_tree_built 1
add_shift_mode
source flow/eco_reserve.tcl
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Capacity held back on each layer, set here and nowhere earlier, since the
# placer reads these too and would spread the cells for them
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Nets are routed without timing weights, which sent late nets through the
# crowded gcells of the engines' logic, and a given round count keeps the
# router from ending early; each alone left a few gcells over.
proc route_globally {} {
    if {[catch {global_route -congestion_iterations $::route_congestion_rounds -critical_nets_percentage 0 \
            -congestion_report_file build/route/congestion.rpt -verbose} message]} {
        puts "Routing stopped: global routing left overflow ($message), see build/route/congestion.rpt"
        exit 1
    }
}
route_globally

proc timing_figures {title} {
    set ::route_slacks [mode_slacks]
    print_mode_slacks $title $::route_slacks
    report_tns -digits 3
}
estimate_parasitics -global_routing
timing_figures "Timing at global route"

# Repair on the routed wire lengths, which run longer than placement
# foresaw where wires pass round the macros. The nets behind the test_mode
# and scan_en buffers are repaired with the case analysis lifted, as at
# placement. The incremental route keeps the other nets' routes, which the
# repair timed. A whole new route after the repair took setup from the
# repair's aim to -0.64 ns, and a second repair on those routes to -1.12 ns,
# since the repaired nets took new ways round the crowded band. Only where
# the incremental route is left with overflow is every net routed again.
# Setup repair here sizes and buffers but moves no cell. On build 25 of run
# 17 it moved 645 cells by 100 um or more, up to 3.3 mm, and left the
# inverter of net11514 0.26 mm from its four loads, a net that detailed
# routing then took 2 mm round the north gap's mouth.
global_route -start_incremental
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $slew_margin -cap_margin $route_repair_margin
set_case_analysis 0 [get_ports {test_mode scan_en}]
reserve_eco_slack
repair_timing -setup -setup_margin $route_setup_margin {*}$sizing_options
release_eco_slack
repair_timing -hold -hold_margin $hold_margin
detailed_placement
if {[catch {global_route -end_incremental} message]} {
    puts "Incremental route after repair: $message"
    route_globally
}
estimate_parasitics -global_routing

# A net that setup repair made can come out of the incremental route far
# longer than the repair saw it, round the crowded band (0.51 pF and 2.1 ns
# of slew on engine 2's worst path), so slew and load are repaired once more
# on the new routes, and setup by sizing alone, which routes few nets again
global_route -start_incremental
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $slew_margin -cap_margin $route_repair_margin
set_case_analysis 0 [get_ports {test_mode scan_en}]
reserve_eco_slack
repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_last_gasp {*}$sizing_options
release_eco_slack
detailed_placement
if {[catch {global_route -end_incremental} message]} {
    puts "Incremental route after the second slew repair: $message"
    route_globally
}
estimate_parasitics -global_routing
timing_figures "Timing at global route after repair"

# Detailed routing starts only from a global route that meets setup in
# both modes
foreach scene {slow shift_slow} {
    set worst_setup [dict get $route_slacks $scene setup]
    if {$worst_setup < $route_setup_limit} {
        report_checks -path_delay max -scenes $scene -format full_clock_expanded -fields {fanout cap slew} -digits 3
        report_checks -path_delay max -scenes $scene -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
        puts [format "Routing stopped: setup at ss in %s on the global routes is %.3f ns, under the %.2f ns that detailed routing starts from" \
            $scene $worst_setup $route_setup_limit]
        exit 1
    }
}

# Antennas on the global routes, with a margin for what detailed routing adds
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement

# Decaps ahead of detailed routing
source flow/decaps.tcl
puts "Decaps: [insert_decaps $decap_cells] cells"
global_connect
check_placement

detailed_route -output_drc build/route/drc.rpt -droute_end_iter $route_iterations -verbose 1

# Router violations and unrouted nets
set violations 0
if {[file exists build/route/drc.rpt]} {
    set report [open build/route/drc.rpt]
    foreach line [split [read $report] \n] {
        if {[string match "violation type*" [string trim $line]]} {
            incr violations
        }
    }
    close $report
}
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set antennas [check_antennas]
puts "Routing"
puts "  router violations $violations"
puts "  unrouted nets [llength $unrouted][expr {[llength $unrouted] ? " ([join [lrange $unrouted 0 9] {, }])" : ""}]"
# Global routing stops on overflow, so a route that got here has none
set figures [open build/route/figures.tcl w]
puts $figures "set route_overflow 0"
puts $figures "set route_violations $violations"
puts $figures "set unrouted_nets [llength $unrouted]"
puts $figures "set antenna_violations [expr {$antennas eq "" ? 0 : $antennas}]"
close $figures

write_db build/route/wse_top.odb
