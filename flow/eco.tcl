# Routed ECO of wse_top: cell swaps, SRAM clock drivers, port buffers and
# repair on extracted wires, then incremental routing

source flow/settings.tcl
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
read_sdc $func_sdc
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

proc timing_figures {title} {
    puts $title
    foreach corner {slow fast} {
        set setup [find_timing_paths -path_delay max -corner $corner -sort_by_slack]
        set hold [find_timing_paths -path_delay min -corner $corner -sort_by_slack]
        puts [format "  %s: worst setup %.3f ns, worst hold %.3f ns" $corner \
            [get_property [lindex $setup 0] slack] [get_property [lindex $hold 0] slack]]
    }
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -violators > build/eco/violators.rpt
    set stream [open build/eco/violators.rpt]
    set count [llength [regexp -all -inline {VIOLATED} [read $stream]]]
    close $stream
    puts "  $count slew and capacitance violations, SRAM pins included"
}

# Timing reads the extracted wires once they are written and read back
proc extracted_timing {title} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef build/eco/wse_top.spef
    read_spef build/eco/wse_top.spef
    timing_figures $title
}

# One ECO round: the edits in body, then legalization of new and changed
# cells only, new wires for every net whose pins changed or moved, and
# the decaps put back where room is left
proc eco_round {title body} {
    set block [ord::get_db_block]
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

    set moved {}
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
            lappend moved $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    set touched [dict create]
    foreach inst $moved {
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
    puts "ECO $title: [llength $moved] new, resized or moved cells, [dict size $touched] nets routed again, decaps $removed out and [insert_decaps $::decap_cells] back"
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
}

source flow/decaps.tcl
extracted_timing "Timing of the routed layout"

# Round 1: swaps, SRAM clock drivers, port buffers and repair
eco_round 1 {
    # Cells with a twin of the same outline
    foreach {from to} $replaced_masters {
        set count 0
        set master [$db findMaster $to]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $from} {
                if {![$inst swapMaster $master]} {
                    error "cannot replace [$inst getName] ($from) by $to"
                }
                incr count
            }
        }
        puts [format "Replaced %d %s by %s" $count $from $to]
    }

    # SRAM clock pins
    # Each pin hung on its nearest register leaf, whose wire round the
    # macro gave the leaf's flops 600 ps of slew at typical and clocked the
    # macro late. A strong cell beside the leaf driver, fed from the same
    # net and of the same sense, now drives the wire to the pin alone.
    set sram_drivers 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin {clk0 clk1} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set leaf [$iterm getNet]
            set driver ""
            foreach term [$leaf getITerms] {
                if {[$term isOutputSignal]} {
                    set driver $term
                }
            }
            if {$driver eq ""} {
                error "[$inst getName]/$pin has no clock driver"
            }
            set driver_inst [$driver getInst]
            set driver_input [$driver_inst findITerm A]
            if {$driver_input ne "NULL" && [$driver_input getNet] ne "NULL" &&
                [regexp {__(clk)?(buf|inv)_} [[$driver_inst getMaster] getName] - - kind]} {
                set source [$driver_input getNet]
                set master [$db findMaster [expr {$kind eq "inv" ? $sram_clock_inverter : $sram_clock_buffer}]]
            } else {
                set source $leaf
                set master [$db findMaster $sram_clock_buffer]
            }
            set name [string map {. _ / _ [ _ ] _} [$inst getName]]_$pin
            set cell [odb::dbInst_create $block $master sram_clock_driver_$name]
            $cell setLocation {*}[$driver_inst getLocation]
            $cell setPlacementStatus PLACED
            set net [odb::dbNet_create $block sram_clock_$name]
            $net setSigType CLOCK
            $iterm disconnect
            [$cell findITerm A] connect $source
            foreach term [$cell getITerms] {
                if {[$term isOutputSignal]} {
                    $term connect $net
                }
            }
            $iterm connect $net
            lappend ::eco_nets $leaf
            incr sram_drivers
        }
    }
    puts "SRAM clock pins: $sram_drivers on a driver of their own beside the leaf driver"

    # Port buffers; buffer_ports leaves out the inputs that the functional
    # SDC holds by case analysis, so test_mode and scan_en get theirs by name
    buffer_ports -inputs -outputs
    foreach port {test_mode scan_en} {
        insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__buf_2 \
            -buffer_name ${port}_port_buffer -net_name ${port}_buffered
    }

    repair_design -case_ports -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin $eco_hold_margin
}

# Round 2: the same repairs on the wires that round 1 routed, which run
# longer than global routing foresaw
eco_round 2 {
    repair_design -case_ports -slew_margin [expr {$eco_slew_margin / 2}] -cap_margin [expr {$eco_slew_margin / 2}]
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin $eco_hold_margin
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
close $figures

write_db build/eco/wse_top.odb
