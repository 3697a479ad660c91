# Spare cell groups, sourced by place.tcl after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix sky130_fd_sc_hd__

# Clock root of a net: through buffers, inverters and clock gates up to a port
proc clock_root {net} {
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next "NULL"
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

# Cells that carry logic: no macros, taps, fillers or decaps
proc is_logic {master} {
    if {[$master isBlock] || [$master isFiller]} {
        return 0
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
        return 0
    }
    return [expr {![string match *decap* [$master getName]] && ![string match *__fill_* [$master getName]]}]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Flops by clock domain
set domain_flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![[$inst getMaster] isSequential]} {
        continue
    }
    set root [clock_root [$clock_pin getNet]]
    if {[dict exists $domain_flops $root]} {
        dict lappend domain_flops $root [concat [inst_centre $inst] [list [$clock_pin getNet]]]
    }
}
foreach domain {clk pclk} {
    if {[llength [dict get $domain_flops $domain]] == 0} {
        error "no flops clocked by $domain"
    }
}

# The APB bridge is where the pclk flops are
set bridge_x0 1e9
set bridge_y0 1e9
set bridge_x1 -1e9
set bridge_y1 -1e9
foreach flop [dict get $domain_flops pclk] {
    lassign $flop x y
    set bridge_x0 [expr {min($bridge_x0, $x)}]
    set bridge_y0 [expr {min($bridge_y0, $y)}]
    set bridge_x1 [expr {max($bridge_x1, $x)}]
    set bridge_y1 [expr {max($bridge_y1, $y)}]
}

# Group contents and area; each group ties its inputs low through its own
# tie cell, so that a later change only cuts and adds metal
set tie_master [$db findMaster ${prefix}conb_1]
set group_area [expr {[$tie_master getWidth] * [$tie_master getHeight] / double($dbu * $dbu)}]
foreach entry $spare_cells {
    lassign $entry cell count
    set master [$db findMaster $prefix$cell]
    if {$master eq "NULL"} {
        error "no spare master $prefix$cell"
    }
    set group_area [expr {$group_area + $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_logic $master]} {
        set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}

# Free strips: the channels and the middle band, and the gaps between macros
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Each strip runs to the farthest macro edge of its side, so that the rows
# beside the shorter tables are covered too
set south_bottom -1e9
set south_top 1e9
set north_bottom -1e9
set north_top 1e9
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$y1 <= $south_top_edge + 1e-3} {
        set south_bottom [expr {max($south_bottom, $y0)}]
        set south_top [expr {min($south_top, $y1)}]
    } else {
        set north_bottom [expr {max($north_bottom, $y0)}]
        set north_top [expr {min($north_top, $y1)}]
    }
}
set band_bottom [expr {$south_top + $macro_halo}]
set band_top [expr {$north_bottom - $macro_halo}]
set strips [list \
    [list $core_y0 [expr {$south_bottom - $macro_halo}]] \
    [list $band_bottom $band_top] \
    [list [expr {$north_top + $macro_halo}] $core_y1]]

# Levels a strip apart at most spare_reach, and a pitch along them that
# meets the area share or the reach, whichever needs more groups. The grid
# is planned spare_margin short of the reach, since legalizing moves groups.
set grid_reach [expr {$spare_reach - $spare_margin}]
set levels {}
foreach strip $strips {
    lassign $strip y0 y1
    set count [expr {int(ceil(($y1 - $y0) / $grid_reach))}]
    for {set i 0} {$i < $count} {incr i} {
        lappend levels [expr {$y0 + ($i + 0.5) * ($y1 - $y0) / $count}]
    }
}

# Gaps between the macros of a row and at its ends, wherever rows are left,
# a group every spare_reach up the gap, and across it where it is wide
set sites {}
foreach row {south north} {
    set boxes {}
    foreach box $macro_boxes {
        set is_south [expr {[lindex $box 3] <= $south_top_edge + 1e-3}]
        if {($row eq "south") == $is_south} {
            lappend boxes $box
        }
    }
    set boxes [lsort -real -index 0 $boxes]
    lassign [lindex $boxes 0] - row_y0 - row_y1
    set spaces {}
    set x $core_x0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend spaces [list $x $x0]
        set x $x1
    }
    lappend spaces [list $x $core_x1]
    foreach space $spaces {
        lassign $space x0 x1
        set left [expr {$x0 > $core_x0 ? $x0 + $macro_halo : $x0}]
        set right [expr {$x1 < $core_x1 ? $x1 - $macro_halo : $x1}]
        if {$right - $left < $row_min_width} {
            continue
        }
        set count [expr {int(ceil(($row_y1 - $row_y0) / $grid_reach))}]
        set across [expr {max(1, int(ceil(($right - $left) / $grid_reach)))}]
        for {set j 0} {$j < $across} {incr j} {
            set x [expr {$left + ($j + 0.5) * ($right - $left) / $across}]
            for {set k 0} {$k < $count} {incr k} {
                lappend sites [list $x [expr {$row_y0 + ($k + 0.5) * ($row_y1 - $row_y0) / $count}]]
            }
        }
    }
}

# The share is taken of the logic at global placement, which grows by
# spare_growth until the layout is routed
set placed_share [expr {$spare_share * $spare_growth}]
set level_spacing [expr {($band_top - $band_bottom) / ceil(($band_top - $band_bottom) / $grid_reach)}]
set reach_pitch [expr {2.0 * ($grid_reach - $level_spacing / 2.0)}]
set share_groups [expr {max($placed_share * $logic_area / $group_area - [llength $sites], 1)}]
set share_pitch [expr {[llength $levels] * ($core_x1 - $core_x0) / $share_groups}]
set pitch [expr {min($reach_pitch, $share_pitch)}]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $pitch))}]
set pitch [expr {($core_x1 - $core_x0) / $columns}]

foreach y $levels {
    for {set i 0} {$i < $columns} {incr i} {
        lappend sites [list [expr {$core_x0 + ($i + 0.5) * $pitch}] $y]
    }
}

# Anchored groups, richer in gates, at the centre of the flops that each
# pattern finds in a block, so that a control change there stays short
set anchored 0
foreach anchor $spare_anchors {
    set patterns [lassign $anchor count]
    set found [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                dict lappend found [lindex [split $name .] 0] [inst_centre $inst]
                break
            }
        }
    }
    if {[dict size $found] == 0} {
        error "no flop matches the spare anchor $patterns"
    }
    dict for {owner points} $found {
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        for {set k 0} {$k < $count} {incr k} {
            lappend sites [list [expr {$x + ($k - ($count - 1) / 2.0) * $spare_anchor_pitch}] $y $spare_anchor_cells]
            puts [format "  anchored spare group at %.1f %.1f for %s" [lindex $sites end 0] $y $owner]
            incr anchored
        }
    }
}

proc nearest_leaf {flops x y} {
    set best_distance 1e12
    set best_net NULL
    foreach flop $flops {
        lassign $flop fx fy net
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best_net $net
        }
    }
    return $best_net
}

set scan_enable [$block findNet scan_en]
set group_index 0
set pclk_groups 0
foreach site $sites {
    lassign $site x y cells
    set grid [expr {$cells eq ""}]
    if {$grid} {
        set cells $spare_cells
    }
    set name spare_$group_index
    # Groups round the APB bridge serve both clocks, one flop each, since
    # the register file's clk flops sit among the bridge's pclk flops
    set domains {clk clk}
    if {$grid && $x >= $bridge_x0 - $spare_reach / 2 && $x <= $bridge_x1 + $spare_reach / 2 &&
        $y >= $bridge_y0 - $spare_reach / 2 && $y <= $bridge_y1 + $spare_reach / 2} {
        set domains {pclk clk}
        incr pclk_groups
    }
    set leaves [lmap domain $domains {nearest_leaf [dict get $domain_flops $domain] $x $y}]

    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_tie_lo]
    [$tie findITerm LO] connect $tie_net
    set members [list $tie]
    foreach entry $cells {
        lassign $entry cell count
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block [$db findMaster $prefix$cell] ${name}_${cell}_$k]
            lappend members $inst
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                switch [$mterm getName] {
                    CLK { $iterm connect [lindex $leaves [expr {$k % 2}]] }
                    SCE { $iterm connect $scan_enable }
                    SCD { $iterm connect [$block findNet scan_tie_lo] }
                    default { $iterm connect $tie_net }
                }
            }
        }
    }

    # Side by side in one row around the site; detailed placement legalizes
    set width 0
    foreach inst $members {
        incr width [[$inst getMaster] getWidth]
    }
    set cursor [expr {round($x * $dbu) - $width / 2}]
    foreach inst $members {
        $inst setLocation $cursor [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        incr cursor [[$inst getMaster] getWidth]
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    incr group_index
}
global_connect

set spare_area 0.0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
puts "Spare cells"
puts [format "  %d groups (%d anchored, %d on pclk), %.0f um2" $group_index $anchored $pclk_groups $spare_area]
puts [format "  %.2f%% of %.0f um2 of cells now, %.2f%% of the %.0f um2 expected after routing" \
    [expr {100.0 * $spare_area / $logic_area}] $logic_area \
    [expr {100.0 * $spare_area / ($logic_area * $spare_growth)}] [expr {$logic_area * $spare_growth}]]
puts [format "  grid pitch %.1f um on %d levels, and up the gaps" $pitch [llength $levels]]
set spare_pitch $pitch

# Reach: every placed logic cell within spare_reach of a cell of a group,
# checked once detailed placement has put the cells in rows
proc check_spare_reach {} {
    set block [ord::get_db_block]
    set pitch $::spare_pitch
    set dbu [$block getDbUnitsPerMicron]
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^spare_([0-9]+)_} [$inst getName] - index]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / double($dbu)}]
        set y0 [expr {[$box yMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        set y1 [expr {[$box yMax] / double($dbu)}]
        if {[dict exists $groups $index]} {
            lassign [dict get $groups $index] gx0 gy0 gx1 gy1
            set x0 [expr {min($x0, $gx0)}]
            set y0 [expr {min($y0, $gy0)}]
            set x1 [expr {max($x1, $gx1)}]
            set y1 [expr {max($y1, $gy1)}]
        }
        dict set groups $index [list $x0 $y0 $x1 $y1]
    }
    set column_groups [dict create]
    dict for {index box} $groups {
        lassign $box x0 y0 x1 y1
        dict lappend column_groups [expr {int((($x0 + $x1) / 2.0 - $::core_x0) / $pitch)}] $box
    }
    set worst 0.0
    set worst_cell ""
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_logic $master] || [string match spare_* [$inst getName]]} {
            continue
        }
        lassign [inst_centre $inst] x y
        set column [expr {int(($x - $::core_x0) / $pitch)}]
        set best 1e12
        for {set c [expr {$column - 2}]} {$c <= $column + 2} {incr c} {
            if {![dict exists $column_groups $c]} {
                continue
            }
            foreach box [dict get $column_groups $c] {
                lassign $box x0 y0 x1 y1
                set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
                set best [expr {min($best, $distance)}]
            }
        }
        if {$best > $worst} {
            set worst $best
            set worst_cell "[$inst getName] at [format {%.1f %.1f} $x $y]"
        }
    }
    puts [format "  farthest cell %.1f um from a spare group (%s)" $worst $worst_cell]
    if {$worst > $::spare_reach} {
        error [format "%s lies %.1f um from the nearest spare group" $worst_cell $worst]
    }
}
