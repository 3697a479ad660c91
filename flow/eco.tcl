# Design-rule and setup repair on the routed layout of wse_top

source flow/settings.tcl
file mkdir build/eco
file delete build/eco/drc.rpt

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
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Extracted wires, with the kit's worst-case rules at the slow corner and
# best-case ones at the fast corner, which the nominal rules of the final
# report understate by about a tenth
proc read_extracted_wires {} {
    foreach {corner rules} [list slow $::eco_rules_slow fast $::eco_rules_fast] {
        extract_parasitics -ext_model_file $rules
        write_spef build/eco/$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner build/eco/$corner.spef
    }
}

proc design_rule_misses {} {
    set misses 0
    foreach corner {slow fast} {
        foreach kind {max_slew max_capacitance} {
            set report build/eco/$kind.$corner.rpt
            report_check_types -$kind -violators -corner $corner -digits 3 > $report
            set file [open $report]
            set pins [dict create]
            foreach line [split [read $file] \n] {
                if {[string match "*VIOLATED*" $line]} {
                    dict set pins [lindex $line 0] 1
                }
            }
            close $file
            puts [format "  %s %s: %d pins" $corner $kind [dict size $pins]]
            incr misses [dict size $pins]
        }
    }
    return $misses
}

proc timing_figures {title} {
    puts $title
    set worst 0.0
    foreach corner {slow fast} {
        set setup [get_property [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack] 0] slack]
        set hold [get_property [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0] slack]
        puts [format "  %s: worst setup %.3f ns, worst hold %.3f ns" $corner $setup $hold]
        set worst [expr {min($worst, $setup, $hold)}]
    }
    report_tns -digits 3
    set misses [design_rule_misses]
    report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} -digits 3
    return [expr {$misses > 0 || $worst < 0.0}]
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {
        format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

source flow/decaps.tcl

# Each round repairs on the extracted wires, routes what changed and
# extracts again, since the repair sees new wires only as estimates
set block [ord::get_db_block]
set round 0
read_extracted_wires
while {[timing_figures "Routed timing and design rules, round $round"] && $round < $eco_rounds} {
    incr round

    # Decaps come out to make room for new cells, and go back in after
    set decaps [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] in $decap_cells ? $inst : [continue]}
    }]
    foreach inst $decaps {
        odb::dbInst_destroy $inst
    }
    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets_before [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set nets_before [$net getName] [net_pins $net]
        }
    }

    # Clock-tree leaves that drive SRAM clock pins were sized for their few
    # registers before the pins were hung on them. The design-rule repair
    # leaves clock nets alone, so a weak leaf driver is swapped here.
    if {$round == 1} {
        foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sky130_sram_*"] -filter "name =~ clk*"] {
            set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
            set cell [get_cells -of_objects $driver]
            if {[get_property $cell ref_name] eq $sram_clock_buffer} {
                set input [get_pins -of_objects $cell -filter "direction == input"]
                set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"] 0]
                set cell [get_cells -of_objects $driver]
            }
            set master [get_property $cell ref_name]
            if {[regexp {__clkinv(lp)?_[12]$|__inv_[12]$} $master]} {
                replace_cell $cell sky130_fd_sc_hd__clkinv_8
            } elseif {[regexp {__(clk)?buf_[12]$} $master]} {
                replace_cell $cell sky130_fd_sc_hd__clkbuf_8
            }
        }
    }

    # Setup on the extracted wires first, since the repairs after it judge
    # the nets they change on estimated wires, then slew and load, and hold
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_timing -hold -hold_margin $eco_hold_margin

    # Legal places for new and resized cells only
    set unchanged {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] &&
            [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] &&
            [$inst getPlacementStatus] eq "PLACED"} {
            lappend unchanged $inst
        }
    }
    foreach inst $unchanged {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $unchanged {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # Nets whose pins changed or moved lose their wires
    set moved [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] ||
            [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            dict set moved $name 1
        }
    }
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set touched [expr {![dict exists $nets_before [$net getName]] ||
            [dict get $nets_before [$net getName]] ne [net_pins $net]}]
        if {!$touched} {
            foreach iterm [$net getITerms] {
                if {[dict exists $moved [[$iterm getInst] getName]]} {
                    set touched 1
                    break
                }
            }
        }
        if {$touched && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted $touched
    }
    puts [format "ECO round %d: %d cells new, resized or moved, %d nets to route again" \
        $round [dict size $moved] $rerouted]

    puts "Decaps: [insert_decaps $decap_cells] cells"
    global_connect
    check_placement

    global_route -end_incremental -congestion_report_file build/eco/congestion.rpt
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    check_placement

    # Rerouted long nets can break the antenna rule again, and each diode
    # round needs another detailed route
    set passes 0
    while 1 {
        detailed_route -output_drc build/eco/drc.rpt -droute_end_iter $route_iterations -verbose 1
        set antennas [check_antennas]
        set antennas [expr {$antennas eq "" ? 0 : $antennas}]
        if {$antennas == 0 || [incr passes] >= 3} {
            break
        }
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        check_placement
    }
    read_extracted_wires
}
if {$round == 0} {
    set antennas [check_antennas]
    set antennas [expr {$antennas eq "" ? 0 : $antennas}]
}

# Router violations and unrouted nets, from the routing stage if no round ran
set drc_report [expr {$round ? "build/eco/drc.rpt" : "build/route/drc.rpt"}]
set violations 0
if {[file exists $drc_report]} {
    set report [open $drc_report]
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

filler_placement $fill_cells
global_connect
check_placement

puts "Routing after the ECO"
puts "  router violations $violations"
puts "  unrouted nets [llength $unrouted][expr {[llength $unrouted] ? " ([join [lrange $unrouted 0 9] {, }])" : ""}]"
puts "  antenna violations $antennas"
set figures [open build/eco/figures.tcl w]
puts $figures "set route_overflow 0"
puts $figures "set route_violations $violations"
puts $figures "set unrouted_nets [llength $unrouted]"
puts $figures "set antenna_violations $antennas"
close $figures

write_db build/eco/wse_top.odb
