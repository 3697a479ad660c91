# Spare cell checks on the routed layout

source flow/settings.tcl
set def_file build/final/wse_top.def
if {[info exists ::env(SPARES_DEF)]} {
    set def_file $::env(SPARES_DEF)
}
set share_min 0.015
set share_max 0.03

# A step that stops on an error fails the check
if {[catch {
    foreach lib $slow_libs {
        read_liberty $lib
    }
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_def $def_file
} message]} {
    puts "FAIL spares: cannot read the layout: $message"
    exit 1
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc verdict {item passed text} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] spares $item: $text"
    if {!$passed} {
        incr ::failures
    }
}

# Cell kinds
proc master_kind {master} {
    set name [$master getName]
    if {[dict exists $::master_kinds $name]} {
        return [dict get $::master_kinds $name]
    }
    set kind other
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
        set kind clock_gate
    } elseif {[$master findMTerm CLK] ne "NULL"} {
        set kind flop
    } elseif {$cell ne "" && [get_property $cell is_buffer]} {
        set kind buffer
    } elseif {$cell ne "" && [get_property $cell is_inverter]} {
        set kind inverter
    }
    dict set ::master_kinds $name $kind
    return $kind
}
set master_kinds [dict create]

# Cells that carry logic: no macros, taps, fill, decaps or antenna diodes
proc is_logic {master} {
    if {[$master isBlock] || [$master isFiller]} {
        return 0
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
        return 0
    }
    return [expr {![regexp {__(decap|fill|tap|diode)} [$master getName]]}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock root of a net: through buffers, inverters and clock gates up to a port
proc clock_root {net} {
    set key [$net getName]
    if {[dict exists $::clock_roots $key]} {
        return [dict get $::clock_roots $key]
    }
    set root ""
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
        set root [[lindex $bterms 0] getName]
    } else {
        set driver [driver_of $net]
        if {$driver ne ""} {
            set inst [$driver getInst]
            set input "NULL"
            switch [master_kind [$inst getMaster]] {
                buffer - inverter { set input [$inst findITerm A] }
                clock_gate { set input [$inst findITerm CLK] }
            }
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set root [clock_root [$input getNet]]
            }
        }
    }
    dict set ::clock_roots $key $root
    return $root
}
set clock_roots [dict create]

# Boxes in a grid of square cells one reach wide, each box listed in every
# cell that lies within reach of it
proc box_index {boxes reach} {
    set index [dict create]
    set number 0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set i [expr {int(floor(($x0 - $reach) / $reach))}]} {$i <= int(floor(($x1 + $reach) / $reach))} {incr i} {
            for {set j [expr {int(floor(($y0 - $reach) / $reach))}]} {$j <= int(floor(($y1 + $reach) / $reach))} {incr j} {
                dict lappend index $i,$j $number
            }
        }
        incr number
    }
    return $index
}

proc box_distance {box x y} {
    lassign $box x0 y0 x1 y1
    return [expr {max($x0 - $x, 0.0, $x - $x1) + max($y0 - $y, 0.0, $y - $y1)}]
}

# Manhattan distance to the nearest box; the index answers within reach,
# and a point beyond it is measured against every box
proc nearest_box {index boxes reach x y} {
    set best 1e12
    set key [expr {int(floor($x / $reach))}],[expr {int(floor($y / $reach))}]
    if {[dict exists $index $key]} {
        foreach number [dict get $index $key] {
            set best [expr {min($best, [box_distance [lindex $boxes $number] $x $y])}]
        }
    }
    if {$best > $reach} {
        foreach box $boxes {
            set best [expr {min($best, [box_distance $box $x $y])}]
        }
    }
    return $best
}

# Sort the cells
set spare_groups [dict create]
set spare_flops {}
set logic_cells {}
set logic_flops {}
set spare_area 0.0
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^spare_([0-9]+)_} [$inst getName] - group]} {
        set spare_area [expr {$spare_area + $area}]
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / $dbu}]
        set y0 [expr {[$box yMin] / $dbu}]
        set x1 [expr {[$box xMax] / $dbu}]
        set y1 [expr {[$box yMax] / $dbu}]
        if {[dict exists $spare_groups $group]} {
            lassign [dict get $spare_groups $group] gx0 gy0 gx1 gy1
            set x0 [expr {min($x0, $gx0)}]
            set y0 [expr {min($y0, $gy0)}]
            set x1 [expr {max($x1, $gx1)}]
            set y1 [expr {max($y1, $gy1)}]
        }
        dict set spare_groups $group [list $x0 $y0 $x1 $y1]
        if {[master_kind $master] eq "flop"} {
            lappend spare_flops [list $inst $group]
        }
        continue
    }
    if {![is_logic $master]} {
        continue
    }
    set logic_area [expr {$logic_area + $area}]
    lappend logic_cells $inst
    if {[master_kind $master] eq "flop"} {
        lappend logic_flops $inst
    }
}

# Area
set group_count [dict size $spare_groups]
if {$logic_area > 0.0} {
    set share [expr {$spare_area / $logic_area}]
    verdict area [expr {$group_count > 0 && $share >= $share_min && $share <= $share_max}] \
        [format "%d groups, %.0f um2 of spare cells, %.2f%% of %.0f um2 of logic (limits %.1f%% to %.1f%%)" \
            $group_count $spare_area [expr {100.0 * $share}] $logic_area [expr {100.0 * $share_min}] \
            [expr {100.0 * $share_max}]]
} else {
    verdict area 0 "no logic cells in the layout"
}

# Reach from every logic cell to a group
set group_boxes [dict values $spare_groups]
if {$group_count == 0} {
    verdict reach 0 "no spare groups"
} else {
    set group_index [box_index $group_boxes $spare_reach]
    set worst -1.0
    set worst_cell ""
    set beyond 0
    foreach inst $logic_cells {
        lassign [centre $inst] x y
        set distance [nearest_box $group_index $group_boxes $spare_reach $x $y]
        if {$distance > $spare_reach} {
            incr beyond
        }
        if {$distance > $worst} {
            set worst $distance
            set worst_cell [format "%s at %.1f %.1f" [plain_name $inst] $x $y]
        }
    }
    verdict reach [expr {$beyond == 0}] [format "%d of %d logic cells beyond %.0f um, farthest %.1f um (%s)" \
        $beyond [llength $logic_cells] $spare_reach $worst $worst_cell]
}

# Clock domains
# Each domain needs its own spare groups, and every flop of the domain a
# spare flop of the same clock within reach.
set domain_groups [dict create clk {} pclk {}]
set domain_boxes [dict create clk {} pclk {}]
set untraced_spares 0
foreach entry $spare_flops {
    lassign $entry inst group
    set net [[$inst findITerm CLK] getNet]
    set root [expr {$net eq "NULL" ? "" : [clock_root $net]}]
    if {![dict exists $domain_groups $root]} {
        incr untraced_spares
        continue
    }
    if {$group ni [dict get $domain_groups $root]} {
        dict lappend domain_groups $root $group
    }
    lassign [centre $inst] x y
    dict lappend domain_boxes $root [list $x $y $x $y]
}
set untraced_flops 0
set domain_flops [dict create clk {} pclk {}]
foreach inst $logic_flops {
    set net [[$inst findITerm CLK] getNet]
    set root [expr {$net eq "NULL" ? "" : [clock_root $net]}]
    if {[dict exists $domain_flops $root]} {
        dict lappend domain_flops $root $inst
    } else {
        incr untraced_flops
    }
}
set passed [expr {$untraced_spares == 0 && $untraced_flops == 0}]
set parts {}
foreach domain {clk pclk} {
    set boxes [dict get $domain_boxes $domain]
    set flops [dict get $domain_flops $domain]
    if {[llength $boxes] == 0} {
        set passed 0
        lappend parts "$domain: no spare groups for [llength $flops] flops"
        continue
    }
    set index [box_index $boxes $spare_reach]
    set worst -1.0
    set worst_flop ""
    set beyond 0
    foreach inst $flops {
        lassign [centre $inst] x y
        set distance [nearest_box $index $boxes $spare_reach $x $y]
        if {$distance > $spare_reach} {
            incr beyond
        }
        if {$distance > $worst} {
            set worst $distance
            set worst_flop [plain_name $inst]
        }
    }
    if {$beyond > 0 || [llength $flops] == 0} {
        set passed 0
    }
    lappend parts [format "%s: %d groups, %d of %d flops beyond %.0f um of a spare flop, farthest %.1f um (%s)" \
        $domain [llength [dict get $domain_groups $domain]] $beyond [llength $flops] $spare_reach $worst $worst_flop]
}
if {$untraced_spares > 0 || $untraced_flops > 0} {
    lappend parts "$untraced_spares spare and $untraced_flops logic flops not clocked from clk or pclk"
}
verdict domains $passed [join $parts "; "]

# Clock leaves
# A spare flop must hang on a leaf net of the tree, driven by a tree buffer
# or inverter. The leaf must also clock a logic flop, unless no logic flop
# of the spare's clock lies within spare_reach, as in the outer channels,
# where the leaf is one of its own.
set flop_indexes [dict create]
foreach domain {clk pclk} {
    set boxes [lmap inst [dict get $domain_flops $domain] {
        lassign [centre $inst] x y
        list $x $y $x $y
    }]
    dict set flop_indexes $domain [list [box_index $boxes $spare_reach] $boxes]
}
set off_leaf {}
set own_leaves 0
foreach entry $spare_flops {
    set inst [lindex $entry 0]
    set net [[$inst findITerm CLK] getNet]
    set reason ""
    if {$net eq "NULL"} {
        set reason "no clock net"
    } elseif {[llength [$net getBTerms]] > 0} {
        set reason "on the clock port"
    } else {
        set driver [driver_of $net]
        if {$driver eq ""} {
            set reason "clock net [$net getName] has no driver"
        } elseif {[master_kind [[$driver getInst] getMaster]] ni {buffer inverter}} {
            set reason "clock net [$net getName] is driven by [[[$driver getInst] getMaster] getName]"
        } else {
            set shared 0
            foreach iterm [$net getITerms] {
                set other [$iterm getInst]
                if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" &&
                    [master_kind [$other getMaster]] eq "flop" && ![string match spare_* [$other getName]]} {
                    set shared 1
                    break
                }
            }
            if {!$shared} {
                set root [clock_root $net]
                set distance 1e12
                if {[dict exists $flop_indexes $root]} {
                    lassign [dict get $flop_indexes $root] index boxes
                    lassign [centre $inst] x y
                    set distance [nearest_box $index $boxes $spare_reach $x $y]
                }
                if {$distance <= $spare_reach} {
                    set reason [format "clock net %s clocks no logic flop, and one of its clock is %.1f um away" \
                        [$net getName] $distance]
                } else {
                    incr own_leaves
                }
            }
        }
    }
    if {$reason ne ""} {
        lappend off_leaf "[plain_name $inst] ($reason)"
    }
}
verdict leaves [expr {[llength $spare_flops] > 0 && [llength $off_leaf] == 0}] \
    [format "%d of %d spare flops off a clock leaf, %d on leaves of their own beyond %.0f um of a logic flop%s" \
        [llength $off_leaf] [llength $spare_flops] $own_leaves $spare_reach \
        [expr {[llength $off_leaf] > 0 ? ", first [join [lrange $off_leaf 0 4] {, }]" : ""}]]

# Scan chains
# Back from the shift input, and forward from Q, through buffers and
# inverters to a flop or a scan port. The router's repair rebuffers
# scan_en with inverter pairs, so the shift enable may pass inverters too,
# as long as their number is even.
proc chain_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inversions]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set kind [master_kind [$inst getMaster]]
        if {$kind eq "flop" && [[$driver getMTerm] getName] in {Q Q_N}} {
            return [list flop $inversions]
        }
        if {$kind eq "inverter"} {
            incr inversions
        } elseif {$kind ne "buffer"} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list "" $inversions]
}

proc chain_reaches {net} {
    set queue [list $net]
    for {set step 0} {$step < 200 && [llength $queue] > 0} {incr step} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set kind [master_kind [$inst getMaster]]
            if {$kind eq "flop" && [[$iterm getMTerm] getName] eq "SCD"} {
                return 1
            }
            if {$kind in {buffer inverter}} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return 0
}

set off_chain {}
foreach entry $spare_flops {
    set inst [lindex $entry 0]
    set problems {}
    set shift_in [$inst findITerm SCD]
    set source [lindex [chain_source [expr {$shift_in eq "NULL" ? "NULL" : [$shift_in getNet]}]] 0]
    if {$source ne "flop" && ![string match scan_in* $source]} {
        lappend problems "SCD not fed from a flop or scan_in"
    }
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL" || ![chain_reaches [$q getNet]]} {
        lappend problems "Q reaches no SCD or scan_out"
    }
    set enable [$inst findITerm SCE]
    lassign [chain_source [expr {$enable eq "NULL" ? "NULL" : [$enable getNet]}]] source inversions
    if {$source ne "scan_en" || $inversions % 2 != 0} {
        lappend problems "SCE not on scan_en"
    }
    if {[llength $problems] > 0} {
        lappend off_chain "[plain_name $inst] ([join $problems {, }])"
    }
}
verdict scan [expr {[llength $spare_flops] > 0 && [llength $off_chain] == 0}] \
    [format "%d of %d spare flops off the scan chains%s" [llength $off_chain] [llength $spare_flops] \
        [expr {[llength $off_chain] > 0 ? ", first [join [lrange $off_chain 0 4] {, }]" : ""}]]

if {$failures > 0} {
    puts "FAIL spares"
    exit 1
}
puts "PASS spares"
exit 0
