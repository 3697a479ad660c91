# Global placement, spare cells, scan chains and detailed placement

source flow/settings.tcl
file mkdir build/place

foreach lib $slow_libs {
    read_liberty $lib
}
read_db build/pdn/wse_top.odb
read_sdc $func_sdc
source flow/eco_reserve.tcl
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Global placement by wire length and routability. Timing-driven placement
# pulled the engines' late nets together and left 1,300 tracks of overflow
# in the middle band, where plain placement left one; setup repair after
# the clock tree recovers what it gave up.
source flow/regions.tcl
set region_groups [make_regions]
set streets [add_streets]
global_placement -density $place_density -random_seed $place_seed {*}$place_options
remove_regions $region_groups
remove_streets $streets

source flow/spares.tcl
source flow/scan_stitch.tcl

# One tie cell for each tied input, so that no constant spans the die
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# Port buffers; buffer_ports leaves out the inputs that the functional SDC
# holds by case analysis, so test_mode and scan_en get theirs by name. Put
# in by the routed ECO, they and their repair took 1,800 nets through the
# crowded band again at 3,351 um.
buffer_ports -inputs -outputs
foreach port {test_mode scan_en} {
    insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__buf_2 \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# Design rules: buffer trees on the reset, scan_en, test_mode and wide
# enables, and slew and load repair. The functional SDC holds test_mode and
# scan_en by case analysis, which hides every net behind their buffers from
# the repair, so the analysis is lifted while it runs.
# Every net's buffers are planned anew, not only those of nets over a limit,
# so a wide net such as a reset gets one tree in place of the chains that
# repeated repairs leave on it.
proc repair_rules {} {
    unset_case_analysis [get_ports {test_mode scan_en}]
    estimate_parasitics -placement
    repair_design -pre_placement -slew_margin $::slew_margin -cap_margin $::repair_cap_margin
    set_case_analysis 0 [get_ports {test_mode scan_en}]
}
repair_rules
detailed_placement

# Legalizing moves some drivers far from their loads, so the repair runs
# once more on the legal placement
repair_rules
detailed_placement

# Setup on the placed wires, ideal clocks, with the margin for what routing adds
estimate_parasitics -placement
reserve_eco_slack
repair_timing -setup -setup_margin $setup_margin
release_eco_slack
detailed_placement
check_placement

# Figures
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
set tap_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] eq $tap_master} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
puts "Placement of wse_top"
puts [format "  %d cells, %.0f um2, taps %.0f um2, macros %.0f um2" $cells $cell_area $tap_area $macro_area]
puts [format "  utilization %.1f%% (cells and taps over core less macros)" \
    [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]]
check_spare_reach

write_db build/place/wse_top.odb
write_def build/place/wse_top.def

# Placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
puts "Placed timing"
foreach group {clk pclk asynchronous} {
    set path [find_timing_paths -path_delay max -path_group $group -group_path_count 1 -sort_by_slack]
    if {[llength $path] != 1} {
        error "no setup path in group $group"
    }
    puts [format "  %-12s worst setup slack %8.3f ns" $group [get_property $path slack]]
}
foreach {from to} {clk pclk pclk clk} {
    set path [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] -sort_by_slack]
    if {[llength $path] < 1} {
        error "no path from $from to $to"
    }
    puts [format "  %-12s worst slack %8.3f ns" "$from to $to" [get_property [lindex $path 0] slack]]
}
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > build/place/design_rules.rpt
puts ""
foreach group {clk pclk asynchronous} {
    report_checks -path_delay max -path_group $group -format full_clock_expanded -fields {fanout cap slew} -digits 3
}
foreach {from to} {clk pclk pclk clk} {
    report_checks -path_delay max -from [get_clocks $from] -to [get_clocks $to] -format full_clock_expanded \
        -fields {fanout cap slew} -digits 3
}
report_checks -path_delay max -path_group clk -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
