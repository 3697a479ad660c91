# Clock trees of wse_top, then setup and hold repair at both corners

source flow/settings.tcl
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
clock_tree_synthesis -max_skew $tree_max_skew -apply_ndr none

# SRAM clock pins back on the leaf of their own tree nearest to them
proc is_tree_cell {inst} {
    return [regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf)} [[$inst getMaster] getName]]
}

proc tree_leaves {net} {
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
            if {[is_tree_cell $inst]} {
                set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
                if {$output ne "" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            } elseif {[[$inst getMaster] isSequential]} {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

set rehung 0
foreach entry $sram_clocks {
    lassign $entry iterm net
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e18
    foreach leaf [tree_leaves $net] {
        foreach term [$leaf getITerms] {
            if {[$term isOutputSignal]} {
                lassign [$term getAvgXY] - x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $leaf
                }
            }
        }
    }
    if {$best eq ""} {
        error "no leaf for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $best
    incr rehung
}
puts [format "SRAM clock pins: %d hung on register tree leaves" $rehung]

# Spare flops that the builder gave leaves of their own move to the leaf of
# the same clock branch whose nearest working flop is closest, so that an
# ECO finds them on a balanced leaf; leaf buffers left without a load are
# removed. The whole branch below its tap or clock gate is searched, since
# the nearest subtree with a working flop was once 990 um away.
proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc branch_top {net} {
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_tree_cell [$driver getInst]]} {
            return $net
        }
        set input [lindex [lmap term [[$driver getInst] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
        set net [$input getNet]
    }
}

proc working_sinks {net} {
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && ![is_spare $inst]} {
            lassign [$iterm getAvgXY] - x y
            lappend points [list $x $y]
        }
    }
    return $points
}

set spare_moves 0
set longest_move 0.0
set emptied {}
set branch_leaves [dict create]
foreach inst [$block getInsts] {
    if {![is_spare $inst] || ![[$inst getMaster] isSequential]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    if {$leaf eq "NULL" || [llength [working_sinks $leaf]] > 0} {
        continue
    }
    lassign [$clock_pin getAvgXY] - x y
    set top [branch_top $leaf]
    if {![dict exists $branch_leaves [$top getName]]} {
        set found {}
        foreach candidate [tree_leaves $top] {
            set points [working_sinks $candidate]
            if {[llength $points]} {
                lappend found [list $candidate $points]
            }
        }
        dict set branch_leaves [$top getName] $found
    }
    set best ""
    set best_distance 1e18
    foreach entry [dict get $branch_leaves [$top getName]] {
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
    if {$best eq ""} {
        error "no working leaf for [$inst getName]"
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
        set input [lindex [lmap term [$buffer getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
        set parent [$input getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed_buffers
        set net $parent
    }
}
puts [format "Spare flops: %d moved to working leaves, up to %.1f um from a working flop, %d tree buffers removed" \
    $spare_moves $longest_move $removed_buffers]

# Port budgets follow the tree from here on
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $func_sdc
estimate_parasitics -placement

proc timing_figures {title} {
    puts $title
    foreach corner {slow fast} {
        set setup [find_timing_paths -path_delay max -corner $corner -sort_by_slack]
        set hold [find_timing_paths -path_delay min -corner $corner -sort_by_slack]
        puts [format "  %s: worst setup %.3f ns, worst hold %.3f ns" $corner \
            [get_property [lindex $setup 0] slack] [get_property [lindex $hold 0] slack]]
    }
    report_tns -digits 3
}
timing_figures "Timing after the tree, before repair"
report_clock_skew -clock clk -digits 3
report_clock_skew -clock pclk -digits 3

# Setup first, then hold with a margin at the fast corner
repair_timing -setup -setup_margin $setup_margin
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
