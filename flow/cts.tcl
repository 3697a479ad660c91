# Clock trees of wse_top, then setup and hold repair at both corners

source flow/settings.tcl
source flow/modes.tcl
file mkdir build/cts

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db build/place/wse_top.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc new_buffer {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Engine slices along the middle band, centred on each engine's macros
set engine_x [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] &&
        [regexp {u_engine([0-9]+)[./]u_(bank0|bank1|table)[./]u_macro$} [$inst getName] - engine]} {
        dict lappend engine_x $engine [lindex [centre $inst] 0]
    }
}
set taps {}
foreach engine [lsort -integer [dict keys $engine_x]] {
    set xs [dict get $engine_x $engine]
    lappend taps [list $engine [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]]
}
set band_y [expr {($south_top_edge + $north_top_edge - [lindex [[$db findMaster $bank_master] getHeight]] / double($dbu)) / 2.0}]

# SRAM clock pins come off their nets while the trees are built, so that
# the builder does not put the macros on a tree of their own
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend sram_clocks [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}

# Trunk: a buffer above the clock pin in the band drives one tap buffer per
# engine slice, and every clk sink, the clock gates too, moves to the tap
# of its slice
set clock_net [$block findNet clk]
set clock_pin [lindex [$clock_net getBTerms] 0]
set pin_x [lindex [centre [lindex [$clock_pin getBPins] 0]] 0]
set root [new_buffer clk_trunk_root $trunk_master $pin_x [expr {$south_top_edge + $macro_halo + 10.0}]]
set trunk_net [new_clock_net clk_trunk]
[$root findITerm X] connect $trunk_net
set tap_nets [dict create]
foreach tap $taps {
    lassign $tap engine x
    set buffer [new_buffer clk_tap_buffer_$engine $trunk_master $x $band_y]
    [$buffer findITerm A] connect $trunk_net
    set net [new_clock_net clk_tap_$engine]
    [$buffer findITerm X] connect $net
    dict set tap_nets $engine $net
}
set moved 0
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set x [lindex [centre [$iterm getInst]] 0]
    set nearest ""
    foreach tap $taps {
        lassign $tap engine tap_x
        if {$nearest eq "" || abs($x - $tap_x) < abs($x - [lindex $nearest 1])} {
            set nearest $tap
        }
    }
    $iterm disconnect
    $iterm connect [dict get $tap_nets [lindex $nearest 0]]
    incr moved
}
[$root findITerm A] connect $clock_net
set_dont_touch [list clk_trunk_root {*}[lmap tap $taps {format clk_tap_buffer_%d [lindex $tap 0]}]]

puts "Clock trunk: $moved clk sinks on [llength $taps] taps"

# The builder grows the local trees under the taps, keeps the trunk cells,
# and balances the gated branches against the free ones, which it does not
# do for nets that -clk_nets names one by one. Clock nets keep the default
# wire rule, since wider spacing took tracks from the crowded middle band.
estimate_parasitics -placement
clock_tree_synthesis -max_skew $tree_max_skew -max_sink_slew $tree_sink_slew -apply_ndr none

proc is_tree_cell {inst} {
    return [regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf)} [[$inst getMaster] getName]]
}

proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

proc is_clock_gate {inst} {
    return [string match *dlclkp* [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc cell_output {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            return $term
        }
    }
    return ""
}

# Leaves below a net: nets that clock a flop or an SRAM, through tree
# cells, and through clock gates where asked
proc tree_leaves {net {through_gates 0}} {
    set leaves {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_tree_cell $inst] || ($through_gates && [is_clock_gate $inst])} {
                set output [cell_output $inst]
                if {$output ne ""} {
                    lappend queue [$output getNet]
                }
            } elseif {[[$inst getMaster] isSequential] && ![is_clock_gate $inst]} {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Logic flops on a net, SRAMs, clock gates and spare flops left out
proc working_sinks {net} {
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] &&
            ![is_clock_gate $inst] && ![is_spare $inst]} {
            lassign [$iterm getAvgXY] - x y
            lappend points [list $x $y]
        }
    }
    return $points
}

# SRAM clock pins
# Each pin first goes back on the leaf of its own tree nearest to it. A
# leaf wire that runs round the macro gives the leaf's flops 600 ps of
# slew at typical and clocks the macro late, so the pin then gets a chain
# of its own, one strong cell for each sram_clock_reach of its way, fed
# from as many levels above the leaf. The chain keeps the leaf's stage
# count and sense, and its cells are spread along the way. It is built of
# inverters, since a clkbuf_16 stage took 0.35 ns at ss against 0.2 ns for
# the tree's own inverters.
proc cell_sense {master} {
    if {[regexp {__[a-z]*inv} $master]} {
        return inverter
    }
    if {[regexp {__[a-z0-9]*buf} $master]} {
        return buffer
    }
    return ""
}

# Way from a chain's start to its SRAM clock pin. A pin on the macro's
# outer edge is reached round the end of the macro nearer to it, through
# the gap there; a straight line across the macro left the chain's cells
# on the band side, and the last stage drove the wire round the macro.
proc chain_path {macro x0 y0 x1 y1} {
    set box [$macro getBBox]
    set clearance [expr {round(($::macro_halo + 2.0) * $::dbu)}]
    set points [list [list $x0 $y0]]
    if {($y1 >= [$box yMax] - $clearance && $y0 <= [$box yMin]) ||
        ($y1 <= [$box yMin] + $clearance && $y0 >= [$box yMax])} {
        # A macro against the core's edge is passed at its other end
        set core [[ord::get_db_block] getCoreArea]
        set east [expr {[$box xMax] + $clearance}]
        set west [expr {[$box xMin] - $clearance}]
        if {$east > [$core xMax]} {
            set end $west
        } elseif {$west < [$core xMin]} {
            set end $east
        } elseif {$x1 - [$box xMin] > [$box xMax] - $x1} {
            set end $east
        } else {
            set end $west
        }
        lappend points [list $end $y0] [list $end $y1]
    }
    return [lappend points [list $x1 $y1]]
}

proc path_length {points} {
    set length 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    return $length
}

proc path_point {points share} {
    set left [expr {$share * [path_length $points]}]
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        lassign $a ax ay
        lassign $b bx by
        set step [expr {abs($bx - $ax) + abs($by - $ay)}]
        if {$left <= $step && $step > 0} {
            return [list [expr {round($ax + ($bx - $ax) * $left / $step)}] [expr {round($ay + ($by - $ay) * $left / $step)}]]
        }
        set left [expr {$left - $step}]
    }
    return [lindex $points end]
}

set sram_cells 0
foreach entry $sram_clocks {
    lassign $entry iterm net
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    lassign [$iterm getAvgXY] - pin_x pin_y
    set best ""
    set best_distance 1e18
    foreach leaf [tree_leaves $net] {
        if {[llength [working_sinks $leaf]] == 0} {
            continue
        }
        lassign [[net_driver $leaf] getAvgXY] - x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $leaf
        }
    }
    if {$best eq ""} {
        error "no leaf for [$inst getName]/$pin"
    }

    set ancestors {}
    set net $best
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        set sense [cell_sense [[$cell getMaster] getName]]
        set input [$cell findITerm A]
        if {$sense eq "" || $input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        lappend ancestors [list $cell $sense [$input getNet]]
        set net [$input getNet]
    }
    if {[llength $ancestors] == 0} {
        error "[$inst getName]/$pin has no buffered leaf"
    }

    # The chain's length is measured from the tree cell where it starts,
    # one level further up while the way asks for more stages
    set stages 1
    while 1 {
        lassign [[lindex $ancestors [expr {$stages - 1}] 0] getLocation] start_x start_y
        set path [chain_path $inst $start_x $start_y $pin_x $pin_y]
        set wanted [expr {1 + int([path_length $path] / double($dbu) / $sram_clock_reach)}]
        if {$wanted <= $stages || $stages == [llength $ancestors]} {
            break
        }
        incr stages
    }
    set inverters 0
    foreach ancestor [lrange $ancestors 0 [expr {$stages - 1}]] {
        incr inverters [expr {[lindex $ancestor 1] eq "inverter"}]
    }
    set source [lindex $ancestors [expr {$stages - 1}] 2]

    # Where the tree has fewer levels than the way asks for, pairs of
    # inverters make up the rest and keep the sense
    set cells [expr {$stages + 2 * (($wanted - $stages + 1) / 2)}]
    set name [string map {. _ / _ [ _ ] _} [$inst getName]]_$pin
    for {set stage 0} {$stage < $cells} {incr stage} {
        set master $sram_clock_inverter
        if {$stage == 0 && ($stages - $inverters) % 2} {
            set master $sram_clock_buffer
        }
        set cell [odb::dbInst_create $block [$db findMaster $master] sram_clock_driver_${name}_$stage]
        lassign [path_point $path [expr {$stage / double($cells)}]] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set chain_net [new_clock_net sram_clock_${name}_$stage]
        [$cell findITerm A] connect $source
        foreach term [$cell getITerms] {
            if {[$term isOutputSignal]} {
                $term connect $chain_net
            }
        }
        set source $chain_net
        incr sram_cells
    }
    $iterm connect $source
}
puts [format "SRAM clock pins: %d on chains of their own, %d cells" [llength $sram_clocks] $sram_cells]

# Spare flops
# The builder clusters spare flops with the logic flops around them, and
# gives those of a group far from every logic flop of their clock, such as
# the groups in the outer channels, a leaf of their own. A spare flop on
# such a leaf moves to the leaf of the nearest logic flop of its clock
# within spare_reach, through the clock gates too, so that it shares a
# leaf where one is near. Moved 440 um to the band, a channel flop got
# 300 ps of clock slew at typical, so a farther one keeps its own leaf,
# which the builder balanced with the rest.
set domain_leaves [dict create]
foreach domain {clk pclk} {
    set found {}
    set roots [expr {$domain eq "clk" ? [lmap tap $taps {dict get $tap_nets [lindex $tap 0]}] : [list [$block findNet pclk]]}]
    foreach root $roots {
        foreach leaf [tree_leaves $root 1] {
            set points [working_sinks $leaf]
            if {[llength $points]} {
                lappend found [list $leaf $points]
            }
        }
    }
    dict set domain_leaves $domain $found
}
proc leaf_domain {net} {
    while 1 {
        if {[llength [$net getBTerms]] > 0 || [string match clk_tap_* [$net getName]]} {
            return [expr {[$net getName] eq "pclk" ? "pclk" : "clk"}]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [expr {[is_clock_gate $inst] ? [$inst findITerm CLK] : [$inst findITerm A]}]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
}

set spare_moves 0
set own_leaves 0
set longest_move 0.0
set emptied {}
set reach [expr {$spare_reach * $dbu}]
foreach inst [$block getInsts] {
    if {![is_spare $inst] || ![[$inst getMaster] isSequential]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    if {$leaf eq "NULL" || [llength [working_sinks $leaf]] > 0} {
        continue
    }
    set domain [leaf_domain $leaf]
    if {$domain eq ""} {
        error "no clock domain for [$inst getName]"
    }
    lassign [$clock_pin getAvgXY] - x y
    set best ""
    set best_distance 1e18
    foreach entry [dict get $domain_leaves $domain] {
        lassign $entry candidate points
        foreach point $points {
            lassign $point cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $candidate
            }
        }
    }
    if {$best eq "" || $best_distance > $reach} {
        incr own_leaves
        continue
    }
    $clock_pin disconnect
    $clock_pin connect $best
    lappend emptied $leaf
    incr spare_moves
    set longest_move [expr {max($longest_move, $best_distance / double($dbu))}]
}
set removed_buffers 0
foreach net [lsort -unique $emptied] {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_tree_cell [$driver getInst]]} {
            break
        }
        set buffer [$driver getInst]
        set parent [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed_buffers
        set net $parent
    }
}
puts [format "Spare flops: %d moved to a logic flop's leaf, up to %.1f um from it, %d on leaves of their own, %d tree buffers removed" \
    $spare_moves $longest_move $own_leaves $removed_buffers]

# Weak tree cells
# The builder drives some leaves with inv_1, buf_1 or a low-power inverter,
# which gave their flops up to 173 ps of slew at typical; a clkinv_4 or
# clkbuf_4 of the same sense takes their place
set weak_swaps 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(clkinvlp_[0-9]+|clkinv_1|inv_1)$} $master]} {
        set stronger sky130_fd_sc_hd__clkinv_4
    } elseif {[regexp {^sky130_fd_sc_hd__(clkbuf_1|buf_1)$} $master]} {
        set stronger sky130_fd_sc_hd__clkbuf_4
    } else {
        continue
    }
    set output [cell_output $inst]
    if {$output eq "" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
    }
    if {![$inst swapMaster [$db findMaster $stronger]]} {
        error "cannot replace [$inst getName] ($master)"
    }
    incr weak_swaps
}
puts "Clock tree cells: $weak_swaps weak ones replaced"

# Leaf drivers
# A leaf whose flops see more than tree_leaf_slew at ss on the placed
# wires gets the size 16 cell of its driver's kind
estimate_parasitics -placement
set leaf_worst [dict create]
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk0] [get_pins -hierarchical */clk1]] {
    set slew [get_property -object_type pin $pin slew_max_rise]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || ![string is double -strict $slew]} {
        continue
    }
    if {![dict exists $leaf_worst [$net getName]] || $slew > [lindex [dict get $leaf_worst [$net getName]] 0]} {
        dict set leaf_worst [$net getName] [list $slew $net]
    }
}
set leaf_upsized 0
set sink_worst 0.0
dict for {name entry} $leaf_worst {
    lassign $entry worst net
    set sink_worst [expr {max($sink_worst, $worst)}]
    set driver [net_driver $net]
    if {$worst <= $tree_leaf_slew || $driver eq "" || ![is_tree_cell [$driver getInst]]} {
        continue
    }
    set cell [$driver getInst]
    if {[regexp {^(sky130_fd_sc_hd__(clkbuf|clkinv|buf|inv))_([0-9]+)$} [[$cell getMaster] getName] - kind - size] && $size < 16} {
        if {![$cell swapMaster [$db findMaster ${kind}_16]]} {
            error "cannot replace [$cell getName]"
        }
        incr leaf_upsized
    }
}
puts [format "Clock leaves: worst sink slew %.3f ns at ss before sizing, %d drivers over %.3f ns given the size 16 cell" $sink_worst $leaf_upsized $tree_leaf_slew]
detailed_placement
estimate_parasitics -placement

# Port budgets follow the tree from here on, and the repairs read the
# shift mode too, whose reset paths run from rst_n through the bypass muxes
set ::clock_tree_built 1
estimate_parasitics -placement
add_shift_mode
source flow/eco_reserve.tcl
estimate_parasitics -placement

proc timing_figures {title} {
    print_mode_slacks $title [mode_slacks]
    report_tns -digits 3
}
# SRAM chains that end early
# A chain of strong inverters arrives up to 0.7 ns before the flops at ss,
# which alone breaks the skew limit. A chain that ends more than
# sram_clock_lead before the flops' median gets a delay cell at its head,
# a round at a time, on the placed wires.
proc clk_arrivals {} {
    set flops {}
    set srams {}
    foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk0] [get_pins -hierarchical */clk1]] {
        set cell [get_cells -of_objects $pin]
        if {[string match *dlclkp* [get_property [get_lib_cells -of_objects $cell] name]] ||
            [lsearch [get_property [get_property $pin clocks] name] clk] < 0} {
            continue
        }
        set arrival [get_property -object_type pin $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            continue
        }
        if {[string match *clk? [get_full_name $pin]]} {
            lappend srams [list $arrival [sta::sta_to_db_pin $pin]]
        } else {
            lappend flops $arrival
        }
    }
    return [list [lsort -real $flops] $srams]
}

set sram_delays 0
for {set round 1} {$round <= $sram_delay_rounds} {incr round} {
    lassign [clk_arrivals] flops srams
    set median [lindex $flops [expr {[llength $flops] / 2}]]
    set added 0
    foreach entry $srams {
        lassign $entry arrival iterm
        set lag [expr {$median - $sram_clock_lead - $arrival}]
        if {$lag <= 0.05} {
            continue
        }
        set head [$iterm getNet]
        while 1 {
            set driver [net_driver $head]
            set inst [$driver getInst]
            if {![string match sram_clock_driver_* [$inst getName]] && ![string match sram_clock_delay_* [$inst getName]]} {
                break
            }
            set first $inst
            set head [[$inst findITerm A] getNet]
        }
        set master [expr {$lag > 0.3 ? $sram_delay_long : $sram_delay_short}]
        set name [string map {. _ / _ [ _ ] _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]_$round
        set cell [odb::dbInst_create $block [$db findMaster $master] sram_clock_delay_$name]
        $cell setLocation {*}[$first getLocation]
        $cell setPlacementStatus PLACED
        set delayed [new_clock_net sram_clock_delayed_$name]
        [$first findITerm A] disconnect
        [$cell findITerm A] connect $head
        [$cell findITerm X] connect $delayed
        [$first findITerm A] connect $delayed
        incr added
    }
    if {$added == 0} {
        break
    }
    incr sram_delays $added
    estimate_parasitics -placement
}
lassign [clk_arrivals] flops srams
set earliest [lindex [lsort -real [lmap entry $srams {lindex $entry 0}]] 0]
puts [format "SRAM clock chains: %d delay cells, earliest SRAM pin %.3f ns at ss, flops %.3f to %.3f ns (median %.3f)" \
    $sram_delays $earliest [lindex $flops 0] [lindex $flops end] [lindex $flops [expr {[llength $flops] / 2}]]]
detailed_placement
estimate_parasitics -placement

timing_figures "Timing after the tree, before repair"
report_clock_skew -clock clk -digits 3
report_clock_skew -clock pclk -digits 3

# Slew and load of the nets that placement's setup repair made, planned
# with the margin, then setup, then hold with a margin at the fast corner
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports {test_mode scan_en}]
reserve_eco_slack
repair_timing -setup -setup_margin $setup_margin
release_eco_slack
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

timing_figures "Timing after repair"
puts "Clock skew"
foreach corner {slow fast} {
    report_clock_skew -clock clk -corner $corner -digits 3
    report_clock_latency -clock {clk pclk} -corner $corner -digits 3
}
report_checks -path_delay max -corner slow -path_group clk -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3

write_db build/cts/wse_top.odb
write_def build/cts/wse_top.def
