# Routed ECO of wse_top: cell swaps and repair on extracted wires, in
# place, then incremental routing

source flow/settings.tcl
source flow/modes.tcl
source flow/extraction.tcl
source tools/sizing.tcl
source tools/trials.tcl
file mkdir build/eco

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db build/route/wse_top.odb
set ::clock_tree_built 1
add_shift_mode
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Both modes hold test_mode and scan_en by case analysis, which hides every
# net behind their buffers, so the count reads without it
proc count_misses {} {
    unset_case_analysis [get_ports {test_mode scan_en}]
    report_check_types -max_slew -max_capacitance -violators > build/eco/violators.rpt
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set stream [open build/eco/violators.rpt]
    set count [llength [regexp -all -inline {VIOLATED} [read $stream]]]
    close $stream
    return $count
}

proc timing_figures {title} {
    set ::eco_slacks [mode_slacks]
    print_mode_slacks $title $::eco_slacks
    report_tns -digits 3
    set ::eco_violations [count_misses]
    puts "  $::eco_violations slew and capacitance violations in either mode, SRAM pins included"
    set ::eco_setup [expr {min([dict get $::eco_slacks slow setup], [dict get $::eco_slacks shift_slow setup])}]
}

# Timing reads OpenRCX's extraction of the layout in hand, both modes on the
# same files
proc extracted_timing {title} {
    extract_corners build/eco [dict create slow build/eco/wse_top.slow.spef fast build/eco/wse_top.fast.spef]
    read_mode_parasitics build/eco/wse_top.slow.spef build/eco/wse_top.fast.spef
    timing_figures $title
}

# What a round cost: functional setup at ss worse by more than the
# allowance, or in any scene a setup or hold slack that falls by more than
# the allowance to under its margin
proc round_cost {before after} {
    set costs {}
    if {[dict get $after slow setup] < [dict get $before slow setup] - $::eco_setup_allowance} {
        lappend costs [format "setup at slow %.3f ns" [dict get $after slow setup]]
    }
    foreach scene {slow fast shift_slow shift_fast} {
        foreach {kind margin} [list setup $::eco_setup_margin hold $::eco_hold_margin] {
            set old [dict get $before $scene $kind]
            set new [dict get $after $scene $kind]
            if {$new < $old - $::eco_setup_allowance && $new < $margin} {
                lappend costs [format "%s at %s %.3f ns" $kind $scene $new]
            }
        }
    }
    return [join [lsort -unique $costs] {, }]
}

# One ECO round: the edits in body, then legalization of new and changed
# cells only, new wires for every net whose pins changed or moved, and
# the decaps put back where room is left. A judged round that leaves setup
# at ss worse by more than eco_setup_allowance, or more slew and load
# misses, is taken back, and returns 0.
proc eco_round {title body {judged 1}} {
    set block [ord::get_db_block]
    set before [list $::eco_setup $::eco_violations $::antennas $::eco_slacks]
    trial_begin
    set original [dict create]
    foreach inst [$block getInsts] {
        dict set original [$inst getName] [list [$inst getMaster] [$inst getLocation]]
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {[string match DECAP_* [$inst getName]]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }

    set ::eco_nets {}
    global_route -start_incremental
    uplevel 1 $body

    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set status [$inst getPlacementStatus]
        if {[[$inst getMaster] isBlock] || $status ni {PLACED LOCKED}} {
            continue
        }
        if {[dict exists $original $name] &&
            [lindex [dict get $original $name] 0] eq [$inst getMaster] &&
            [lindex [dict get $original $name] 1] eq [$inst getLocation]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # Counts of the round: cells that only moved, cells of another size,
    # which may have moved too, and new cells
    set counts [dict create moved 0 resized 0 added 0]
    foreach inst $changed {
        set name [$inst getName]
        if {![dict exists $original $name]} {
            dict incr counts added
        } elseif {[lindex [dict get $original $name] 0] ne [$inst getMaster]} {
            dict incr counts resized
        } elseif {[lindex [dict get $original $name] 1] ne [$inst getLocation]} {
            dict incr counts moved
        }
    }

    set touched [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net $::eco_nets {
        dict set touched [$net getName] $net
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file build/eco/congestion.rpt
    repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
    puts [format "ECO %s: %d cells moved, %d resized, %d added, %d nets routed again, decaps %d out and %d back" \
        $title [dict get $counts moved] [dict get $counts resized] [dict get $counts added] \
        [dict size $touched] $removed [insert_decaps $::decap_cells]]
    global_connect
    check_placement

    detailed_route -output_drc build/eco/drc.rpt -droute_end_iter $::route_iterations -verbose 1

    # Long nets that took a new path can break the antenna rule again
    set antennas [check_antennas]
    if {$antennas ne "" && $antennas > 0} {
        repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
        detailed_route -output_drc build/eco/drc.rpt -droute_end_iter $::route_iterations -verbose 1
        set antennas [check_antennas]
    }
    set ::antennas $antennas
    extracted_timing "Timing after the ECO round $title"

    lassign $before setup violations antennas slacks
    set cost [round_cost $slacks $::eco_slacks]
    if {$judged && ($cost ne "" || $::eco_violations > $violations)} {
        trial_end 0
        count_misses
        puts [format "ECO %s taken back: %s, %d misses, against %.3f ns and %d before it" \
            $title [expr {$cost eq "" ? "no timing cost" : $cost}] $::eco_violations $setup $violations]
        set ::eco_setup $setup
        set ::eco_violations $violations
        set ::eco_slacks $slacks
        set ::antennas $antennas
        return 0
    }
    trial_end 1
    return 1
}

source flow/decaps.tcl
extracted_timing "Timing of the routed layout"
set antennas [check_antennas]

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

# Repair in place: slew and load with the case analysis lifted, setup by
# sizing alone, and hold. A buffer or a moved cell takes its nets round the
# crowded band again, and the rerouted nets pushed their neighbours off their
# tracks, so that every round began worse than the one before.
proc repair_rules_in_place {} {
    unset_case_analysis [get_ports {test_mode scan_en}]
    repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_slew_margin
    set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# Drivers of the nets over a slew or load limit take a stronger cell of
# their own kind, so that no net is added and only their own nets are
# routed again
# An SRAM output allows 0.028 pF, which the input of a stronger buffer can
# take alone, so a cell that an SRAM drives keeps its size
proc fed_by_macro {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [net_driver [$iterm getNet]]
        if {$driver ne "" && [[[$driver getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

proc stronger_drivers {} {
    set db [ord::get_db]
    set drivers [dict create]
    set stream [open build/eco/violators.rpt]
    foreach line [split [read $stream] \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line - name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
            continue
        }
        set inst [$driver getInst]
        if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} [[$inst getMaster] getName] - kind size] ||
            [fed_by_macro $inst]} {
            continue
        }
        foreach stronger {16 12 8 6 4 2} {
            set master [$db findMaster ${kind}_$stronger]
            if {$stronger > $size && $stronger <= 4 * $size && $master ne "NULL"} {
                dict set drivers [$inst getName] [list $inst $master]
                break
            }
        }
    }
    close $stream
    return $drivers
}

proc upsize_drivers {drivers} {
    set upsized 0
    dict for {name entry} $drivers {
        lassign $entry inst master
        if {[$inst swapMaster $master]} {
            incr upsized
        }
    }
    puts "Drivers of nets over a limit: $upsized given a stronger cell"
}

proc repair_timing_in_place {} {
    repair_timing -setup -setup_margin $::eco_setup_margin -skip_pin_swap -skip_gate_cloning \
        -skip_buffering -skip_buffer_removal -skip_last_gasp {*}$::sizing_options
    repair_timing -hold -hold_margin $::eco_hold_margin
}

# Cells with a twin of the same outline, whatever the timing
set twins {}
foreach inst [$block getInsts] {
    if {[dict exists $replaced_masters [[$inst getMaster] getName]]} {
        lappend twins $inst
    }
}
if {[llength $twins] > 0} {
    eco_round swaps {
        foreach inst $twins {
            set from [[$inst getMaster] getName]
            if {![$inst swapMaster [$db findMaster [dict get $replaced_masters $from]]]} {
                error "cannot replace [$inst getName] ($from)"
            }
        }
        puts "Replaced [llength $twins] cells by their twins of the same outline"
    } 0
}

# Repair rounds on the wires that the round before routed, which run
# longer than global routing foresaw, until nothing is left to repair or a
# round is taken back
for {set round 1} {$round <= $eco_rounds && ($eco_violations > 0 || $eco_setup < 0)} {incr round} {
    set kept 0
    if {$eco_violations > 0} {
        set drivers [stronger_drivers]
        if {[dict size $drivers] == 0 || ![eco_round "$round drivers" {upsize_drivers $drivers}]} {
            incr kept [eco_round "$round slew" {repair_rules_in_place}]
        } else {
            incr kept
        }
    }
    if {$eco_setup < $eco_setup_margin} {
        incr kept [eco_round "$round sizing" {repair_timing_in_place}]
    }
    if {$kept == 0} {
        break
    }
}

# Nets round the macros
# Where the gaps between the north macros are full, the router takes some
# nets from the north channel round the end of the row, about 2.1 mm for a
# 0.45 mm pin box, and their slew misses the limit at ss. Repair buffers
# such a net by its pin box and so never mends it. A slew miss on a net
# whose route runs over twice its pin box gets a buffer at the corner of
# the route's box farthest from both ends. Where several loads of one such
# net miss, they share one buffer at their centre: the ten loads of an
# and2_4 in a column of 180 um in engine 2's gap, on a route of 970 um for a
# pin box of 260 um, took ten buffers at the corner, which cost 0.12 ns of
# setup and mended none of them (build 35, runs/19).
proc detoured_misses {} {
    set misses [dict create]
    set stream [open build/eco/violators.rpt]
    foreach line [split [read $stream] \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line - name] || [string match *u_macro* $name]} {
            continue
        }
        set pins [get_pins -quiet $name]
        if {[llength $pins] != 1 || [get_property $pins direction] ne "input"} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pins]
        set net [$iterm getNet]
        set wire [$net getWire]
        set driver [net_driver $net]
        if {$wire eq "NULL" || $driver eq ""} {
            continue
        }
        set box [$net getTermBBox]
        set pin_box [expr {[$box dx] + [$box dy]}]
        if {[$wire getLength] > 2 * $pin_box} {
            lassign [$iterm getAvgXY] - load_x load_y
            dict lappend misses $net [list $pins $load_x $load_y]
        }
    }
    close $stream
    return $misses
}

set detour_buffer sky130_fd_sc_hd__buf_8
set detours [detoured_misses]
if {[dict size $detours] > 0} {
    eco_round "detours" {
        set index 0
        dict for {net loads} $detours {
            if {[$net getWire] eq "NULL"} {
                continue
            }
            set length [expr {[[$net getWire] getLength] / double($dbu)}]
            set pins [lmap load $loads {lindex $load 0}]
            if {[llength $loads] > 1} {
                set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads]) / $dbu}]
                set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / double([llength $loads]) / $dbu}]
                set best [list $x $y]
            } else {
                lassign [[net_driver $net] getAvgXY] - driver_x driver_y
                lassign [lindex $loads 0] - load_x load_y
                set route [[$net getWire] getBBox]
                set best ""
                set best_distance -1
                foreach x [list [$route xMin] [$route xMax]] {
                    foreach y [list [$route yMin] [$route yMax]] {
                        set distance [expr {min(abs($x - $driver_x) + abs($y - $driver_y), abs($x - $load_x) + abs($y - $load_y))}]
                        if {$distance > $best_distance} {
                            set best_distance $distance
                            set best [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
                        }
                    }
                }
            }
            insert_buffer -buffer_cell $detour_buffer -load_pins $pins -location $best \
                -buffer_name detour_$index -net_name detour_$index
            lappend ::eco_nets $net
            puts [format "Detour: %s, %d loads, route %.0f um, buffer at %.1f %.1f" [$net getName] [llength $pins] $length {*}$best]
            incr index
        }
        repair_timing_in_place
    }
}

# Clock skew trim
# The tree builder balances the taps' free flops against the gated engine
# trees only to about 0.7 ns, and an SRAM chain of the tree stage can end past the
# latest flop. On the extracted wires, an SRAM chain that ends late gets
# stronger cells, and the flops that come earliest get a clock buffer of
# their own in front of them, until every clk sink lies within
# skew_target at ss. Setup and hold are repaired again in the same round.
proc clk_sinks {} {
    set sinks {}
    foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk0] [get_pins -hierarchical */clk1]] {
        set cell [get_cells -of_objects $pin]
        if {[string match *dlclkp* [get_property [get_lib_cells -of_objects $cell] name]]} {
            continue
        }
        if {[lsearch [get_property [get_property $pin clocks] name] clk] < 0} {
            continue
        }
        set arrival [get_property -object_type pin $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            continue
        }
        lappend sinks [list $arrival $pin [sta::sta_to_db_pin $pin] [string match *clk? [get_full_name $pin]]]
    }
    return [lsort -real -index 0 $sinks]
}

proc skew_span {sinks} {
    return [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]
}

proc skew_trim {pass} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set sinks [clk_sinks]
    set latest_flop [lindex $sinks 0 0]
    foreach sink $sinks {
        lassign $sink arrival pin iterm is_sram
        if {!$is_sram} {
            set latest_flop [expr {max($latest_flop, $arrival)}]
        }
    }

    # SRAM chains that end after the latest flop
    set stronger {
        sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
        sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
    }
    set upsized 0
    foreach sink $sinks {
        lassign $sink arrival pin iterm is_sram
        if {!$is_sram || $arrival <= $latest_flop} {
            continue
        }
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver [net_driver $net]
            if {$driver eq "" || ![string match sram_clock_driver_* [[$driver getInst] getName]]} {
                break
            }
            set cell [$driver getInst]
            set master [[$cell getMaster] getName]
            if {[dict exists $stronger $master]} {
                $cell swapMaster [$db findMaster [dict get $stronger $master]]
                incr upsized
            }
            set net [[$cell findITerm A] getNet]
        }
    }
    set sinks [clk_sinks]

    # Early flops, by leaf: one buffer in front of the early loads of each
    set floor [expr {[lindex $sinks end 0] - $::skew_target + $::skew_trim_margin}]
    set early [dict create]
    foreach sink $sinks {
        lassign $sink arrival pin iterm is_sram
        if {$arrival >= $floor} {
            break
        }
        dict lappend early [[$iterm getNet] getName] $pin
    }
    # Spare flops go with their leaf's early flops, so that every spare
    # flop keeps a leaf with logic flops on it
    dict for {name pins} $early {
        foreach iterm [[$block findNet $name] getITerms] {
            set inst [$iterm getInst]
            if {[string match spare_* [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                set pin [get_pins [$inst getName]/CLK]
                if {$pin ni $pins} {
                    dict lappend early $name $pin
                }
            }
        }
    }
    # Spare flops alone move only off a leaf of their own; taken off a leaf
    # with logic flops, they would hang on a leaf of their own within reach
    # of a logic flop
    foreach name [dict keys $early] {
        set logic 0
        foreach pin [dict get $early $name] {
            if {![string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
                set logic 1
                break
            }
        }
        if {!$logic} {
            foreach iterm [[$block findNet $name] getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential] && ![string match spare_* [$inst getName]] &&
                    [[$iterm getMTerm] getName] eq "CLK"} {
                    dict unset early $name
                    break
                }
            }
        }
    }
    set buffered 0
    set flops 0
    dict for {name pins} $early {
        # Beside the leaf's driver, so that its wires keep the leaf's shape
        lassign [[net_driver [$block findNet $name]] getAvgXY] - x y
        set x [expr {$x / double([$block getDbUnitsPerMicron])}]
        set y [expr {$y / double([$block getDbUnitsPerMicron])}]
        insert_buffer -buffer_cell $::skew_trim_buffer -load_pins $pins -location [list $x $y] \
            -buffer_name skew_trim_${pass}_$buffered -net_name skew_trim_${pass}_$buffered
        lappend ::eco_nets [$block findNet $name]
        incr buffered
        incr flops [llength $pins]
    }
    puts [format "Skew trim %d: %d SRAM chain cells upsized, %d flops on %d leaves buffered below %.3f ns" \
        $pass $upsized $flops $buffered $floor]
}

for {set pass 1} {$pass <= $skew_trim_rounds} {incr pass} {
    set sinks [clk_sinks]
    puts [format "Clock skew at ss before trim %d: %.3f ns, %s %.3f to %s %.3f" $pass [skew_span $sinks] \
        [get_full_name [lindex $sinks 0 1]] [lindex $sinks 0 0] [get_full_name [lindex $sinks end 1]] [lindex $sinks end 0]]
    if {[skew_span $sinks] <= $skew_target} {
        break
    }
    eco_round "skew $pass" {
        skew_trim $pass
        repair_timing_in_place
    } 0
}

# Router violations and unrouted nets
set violations 0
if {[file exists build/eco/drc.rpt]} {
    set report [open build/eco/drc.rpt]
    foreach line [split [read $report] \n] {
        if {[string match "violation type*" [string trim $line]]} {
            incr violations
        }
    }
    close $report
}
set unrouted {}
foreach net [$block getNets] {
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
puts "Routing"
puts "  router violations $violations"
puts "  unrouted nets [llength $unrouted][expr {[llength $unrouted] ? " ([join [lrange $unrouted 0 9] {, }])" : ""}]"
set figures [open build/eco/figures.tcl w]
puts $figures "set route_overflow 0"
puts $figures "set route_violations $violations"
puts $figures "set unrouted_nets [llength $unrouted]"
puts $figures "set antenna_violations [expr {$antennas eq "" ? 0 : $antennas}]"
puts $figures "set slew_load_misses $eco_violations"
close $figures

write_db build/eco/wse_top.odb
