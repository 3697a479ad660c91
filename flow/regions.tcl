# Placement regions of the engines, the corridors and the ends, sourced by place.tcl

# Owner of a named cell: an engine, a corridor stage, or a block at an end
proc cell_owner {name} {
    if {[regexp {^u_engine([0-9]+)[./]} $name - engine]} {
        return engine$engine
    }
    if {[regexp {^g_slice\\?\[([0-9]+)\\?\][./]u_stage[./]} $name - slice]} {
        return corridor$slice
    }
    # A slice's reset synchronizer resets its engine and its corridor stage.
    # Left to the votes of its neighbours it followed the rst_n net to the
    # collector's synchronizer at the east end, 2.5 mm from engine 0.
    if {[regexp {^g_slice\\?\[([0-9]+)\\?\][./]u_reset_sync[./]} $name - slice]} {
        return engine$slice
    }
    if {[regexp {^(u_dispatcher|u_dispatcher_reset_sync)[./]} $name]} {
        return dispatcher
    }
    if {[regexp {^(u_collector|u_collector_reset_sync)[./]} $name]} {
        return collector
    }
    if {[regexp {^(u_registers|u_apb_bridge|u_apb_reset_sync|u_core_reset_apb_sync)[./_]} $name]} {
        return registers
    }
    return ""
}

# Synthesis keeps names on registers only, so every other cell takes the
# owner that most of its neighbours have, spreading out from the registers
# and macros one net at a time. Nets wider than owner_fanout_limit (resets,
# enables, scan_en) say nothing about where a cell belongs.
proc label_cells {block fanout_limit} {
    set index 0
    array set owner {}
    array set neighbours {}
    foreach inst [$block getInsts] {
        set id [$inst getId]
        set owner($id) [cell_owner [$inst getName]]
        set neighbours($id) {}
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] < 2 || [llength $iterms] > $fanout_limit} {
            continue
        }
        set ids [lmap iterm $iterms {[$iterm getInst] getId}]
        foreach id $ids {
            lappend neighbours($id) {*}$ids
        }
    }

    set frontier [lmap id [array names owner] {expr {$owner($id) ne "" ? $id : [continue]}}]
    while {[llength $frontier]} {
        set candidates [dict create]
        foreach id $frontier {
            foreach other $neighbours($id) {
                if {$owner($other) eq ""} {
                    dict set candidates $other 1
                }
            }
        }
        set updates {}
        foreach id [dict keys $candidates] {
            set votes [dict create]
            foreach other $neighbours($id) {
                if {$owner($other) ne ""} {
                    dict incr votes $owner($other)
                }
            }
            set best ""
            set best_votes 0
            dict for {label count} $votes {
                if {$count > $best_votes} {
                    set best $label
                    set best_votes $count
                }
            }
            lappend updates $id $best
        }
        foreach {id label} $updates {
            set owner($id) $label
        }
        set frontier [dict keys $candidates]
    }
    return [array get owner]
}

proc micron {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc add_region {name boxes} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x1 - $x0 > 1.0 && $y1 - $y0 > 1.0} {
            odb::dbBox_create $region [micron $x0] [micron $y0] [micron $x1] [micron $y1]
        }
    }
    return [odb::dbGroup_create $region $name]
}

# Engine slices split the middle band, with equal fill (see below). The dispatcher and the collector take the ends of the
# middle band, sized for their cells at end_density, and the corridors a
# strip along the band's centre line. An engine also takes the wide row gaps
# in its slice. The outer channels belong to no region, because logic placed
# there overflowed the few tracks that run under the macro rows. A region
# that holds cells is closed to every other cell, so the cells of no block
# (register file, APB bridge, resets, ties) keep the pin gap of the south
# row, sized the same way.
proc make_regions {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    array set owner [label_cells $block $::owner_fanout_limit]

    set core [$block getCoreArea]
    set core_x0 [expr {[$core xMin] / double($dbu)}]
    set core_y0 [expr {[$core yMin] / double($dbu)}]
    set core_x1 [expr {[$core xMax] / double($dbu)}]
    set core_y1 [expr {[$core yMax] / double($dbu)}]

    set spans [dict create]
    set south_boxes {}
    set north_boxes {}
    set band_y0 -1e9
    set band_y1 1e9
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![[$inst getMaster] isBlock] || ![regexp {^u_engine([0-9]+)[./]} $name - engine]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        if {[dict exists $spans $engine]} {
            lassign [dict get $spans $engine] a b
            dict set spans $engine [list [expr {min($x0, $a)}] [expr {max($x1, $b)}]]
        } else {
            dict set spans $engine [list $x0 $x1]
        }
        if {[$box yMax] / double($dbu) <= $::south_top_edge + 1e-3} {
            set band_y0 [expr {max($band_y0, [$box yMax] / double($dbu))}]
            lappend south_boxes [list $x0 $x1]
        } else {
            set band_y1 [expr {min($band_y1, [$box yMin] / double($dbu))}]
            lappend north_boxes [list $x0 $x1]
        }
    }

    # Gaps wider than open_gap_width, by row, as x0 x1 y0 y1
    set wide_gaps {}
    foreach side {south north} {
        set boxes [lsort -real -index 0 [set ${side}_boxes]]
        for {set i 0} {$i < [llength $boxes] - 1} {incr i} {
            set x0 [expr {[lindex $boxes $i 1] + $::macro_halo}]
            set x1 [expr {[lindex $boxes $i+1 0] - $::macro_halo}]
            if {$x1 - $x0 + 2 * $::macro_halo > $::open_gap_width} {
                if {$side eq "south"} {
                    lappend wide_gaps [list $x0 $x1 $core_y0 $band_y0]
                } else {
                    lappend wide_gaps [list $x0 $x1 $band_y1 $core_y1]
                }
            }
        }
    }
    # Gaps wider than open_gap_width, by row, as x0 x1 y0 y1
    set wide_gaps {}
    foreach side {south north} {
        set boxes [lsort -real -index 0 [set ${side}_boxes]]
        for {set i 0} {$i < [llength $boxes] - 1} {incr i} {
            set x0 [expr {[lindex $boxes $i 1] + $::macro_halo}]
            set x1 [expr {[lindex $boxes $i+1 0] - $::macro_halo}]
            if {$x1 - $x0 + 2 * $::macro_halo > $::open_gap_width} {
                if {$side eq "south"} {
                    lappend wide_gaps [list $x0 $x1 $core_y0 $band_y0]
                } else {
                    lappend wide_gaps [list $x0 $x1 $band_y1 $core_y1]
                }
            }
        }
    }
    set engines [lsort -integer [dict keys $spans]]
    set bounds [list $core_x0]
    for {set k 1} {$k < [llength $engines]} {incr k} {
        set west [dict get $spans [lindex $engines $k-1]]
        set east [dict get $spans [lindex $engines $k]]
        lappend bounds [expr {([lindex $west 1] + [lindex $east 0]) / 2.0}]
    }
    lappend bounds $core_x1

    # Widest gap of the south row, where the pins are
    set south_boxes [lsort -real -index 0 $south_boxes]
    set pin_centre 0.0
    set widest 0.0
    for {set i 0} {$i < [llength $south_boxes] - 1} {incr i} {
        set x0 [lindex $south_boxes $i 1]
        set x1 [lindex $south_boxes $i+1 0]
        if {$x1 - $x0 > $widest} {
            set widest [expr {$x1 - $x0}]
            set pin_centre [expr {($x0 + $x1) / 2.0}]
        }
    }

    set areas [dict create dispatcher 0.0 collector 0.0 free 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed]} {
            continue
        }
        set label $owner([$inst getId])
        if {$label in {"" registers}} {
            set label free
        }
        if {[dict exists $areas $label]} {
            dict set areas $label [expr {[dict get $areas $label] + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        }
    }
    set band_height [expr {$band_y1 - $band_y0 - 2 * $::macro_halo}]
    set west_end [expr {$core_x0 + [dict get $areas dispatcher] / ($::end_density * $band_height)}]
    set east_end [expr {$core_x1 - [dict get $areas collector] / ($::end_density * $band_height)}]
    set strip_y0 [expr {($band_y0 + $band_y1 - $::corridor_height) / 2.0}]
    set strip_y1 [expr {$strip_y0 + $::corridor_height}]
    set free_width [expr {max($::pin_gap, [dict get $areas free] / ($::end_density * ($band_y0 - $core_y0 - $::macro_halo)))}]
    set free_x0 [expr {$pin_centre - $free_width / 2.0}]
    set free_x1 [expr {$pin_centre + $free_width / 2.0}]

    # Slice boundaries: first where neighbouring engines' macros overlap,
    # then moved along the band until every engine has the same share of
    # its region filled, counting the wide gaps of its slice
    set engines [lsort -integer [dict keys $spans]]
    set bounds [list $core_x0]
    for {set k 1} {$k < [llength $engines]} {incr k} {
        set west [dict get $spans [lindex $engines $k-1]]
        set east [dict get $spans [lindex $engines $k]]
        lappend bounds [expr {([lindex $west 1] + [lindex $east 0]) / 2.0}]
    }
    lappend bounds $core_x1
    set band_rows [expr {$band_height - $::corridor_height}]
    set engine_area [dict create]
    set gap_area [dict create]
    foreach engine $engines x0 [lrange $bounds 0 end-1] x1 [lrange $bounds 1 end] {
        dict set engine_area $engine 0.0
        dict set gap_area $engine 0.0
        foreach wide $wide_gaps {
            lassign $wide gx0 gx1 gy0 gy1
            if {($gx0 + $gx1) / 2.0 >= $x0 && ($gx0 + $gx1) / 2.0 < $x1} {
                set width [expr {$gx1 - $gx0 - max(0.0, min($gx1, $free_x1) - max($gx0, $free_x0))}]
                dict set gap_area $engine [expr {[dict get $gap_area $engine] + $width * ($gy1 - $gy0 - $::macro_halo)}]
            }
        }
    }
    foreach inst [$block getInsts] {
        set label $owner([$inst getId])
        if {[regexp {^engine([0-9]+)$} $label - engine] && ![$inst isFixed]} {
            set master [$inst getMaster]
            dict set engine_area $engine [expr {[dict get $engine_area $engine] + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        }
    }
    set room [expr {($east_end - $west_end) * $band_rows + [tcl::mathop::+ {*}[dict values $gap_area]]}]
    set fill [expr {[tcl::mathop::+ {*}[dict values $engine_area]] / $room}]
    set x $west_end
    set balanced [list $core_x0]
    foreach engine [lrange $engines 0 end-1] {
        set x [expr {$x + ([dict get $engine_area $engine] / $fill - [dict get $gap_area $engine]) / $band_rows}]
        lappend balanced $x
    }
    lappend balanced $core_x1
    foreach wide $wide_gaps {
        lassign $wide gx0 gx1
        set centre [expr {($gx0 + $gx1) / 2.0}]
        foreach old [lrange $bounds 1 end-1] new [lrange $balanced 1 end-1] {
            if {($centre - $old) * ($centre - $new) < 0} {
                error [format "balancing moved the slice boundary at x %.0f across the gap at x %.0f" $old $centre]
            }
        }
    }
    set bounds $balanced

    set groups [dict create]
    dict set groups dispatcher [add_region dispatcher [list [list $core_x0 $band_y0 $west_end $band_y1]]]
    dict set groups collector [add_region collector [list [list $east_end $band_y0 $core_x1 $band_y1]]]
    set reports {}
    foreach engine $engines x0 [lrange $bounds 0 end-1] x1 [lrange $bounds 1 end] {
        set band_x0 [expr {max($x0, $west_end)}]
        set band_x1 [expr {min($x1, $east_end)}]
        set boxes [list \
            [list $band_x0 $band_y0 $band_x1 $strip_y0] \
            [list $band_x0 $strip_y1 $band_x1 $band_y1]]
        foreach wide $wide_gaps {
            lassign $wide gx0 gx1 gy0 gy1
            if {($gx0 + $gx1) / 2.0 < $x0 || ($gx0 + $gx1) / 2.0 >= $x1} {
                continue
            }
            if {$free_x1 <= $gx0 || $free_x0 >= $gx1} {
                lappend boxes [list $gx0 $gy0 $gx1 $gy1]
            } else {
                lappend boxes [list $gx0 $gy0 $free_x0 $gy1] [list $free_x1 $gy0 $gx1 $gy1]
            }
        }
        dict set groups engine$engine [add_region engine$engine $boxes]
        dict set groups corridor$engine [add_region corridor$engine [list [list $band_x0 $strip_y0 $band_x1 $strip_y1]]]
        lappend reports [format "engine %d x %.0f to %.0f" $engine $x0 $x1]
    }

    set members [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
            continue
        }
        set label $owner([$inst getId])
        if {[dict exists $groups $label]} {
            [dict get $groups $label] addInst $inst
            dict incr members $label
        } else {
            dict incr members free
        }
    }
    puts "Placement regions"
    puts [format "  dispatcher to x %.0f, collector from x %.0f, corridor strip y %.0f to %.0f" \
        $west_end $east_end $strip_y0 $strip_y1]
    puts [format "  cells of no block (%.0f um2) in the pin gap, x %.0f to %.0f" [dict get $areas free] $free_x0 $free_x1]
    puts "  [join $reports {, }]"
    puts "  cells: [join [lmap {label count} [lsort -stride 2 -index 0 $members] {format "%s %d" $label $count}] {, }]"
    return [dict values $groups]
}

# Regions hold only the global placement. Legalization, the tree and the
# repairs then see no groups, since buffers they add would join none and be
# pushed out of every region.
proc remove_regions {groups} {
    foreach group $groups {
        set region [$group getRegion]
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
}

# Streets across the band at the port 1 corner of each wide gap. The macro
# west of a wide gap has its port 1 address on its east edge and its read
# data round the outer corner, so these wires come up the gap along that
# edge, and the engine's logic on both sides of the gap's mouth crosses the
# band beside them. With the band packed there, detailed routing left
# thousands of shorts at the corners. A street runs from street_depth inside
# the gap across the band to the far row, street_half_width to each side of
# the macro edge, and global placement keeps it at street_density percent.
# The blockages hold only for global placement, like the regions.
proc add_streets {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    set band_y0 -1e9
    set band_y1 1e9
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / double($dbu)}]
        set y0 [expr {[$box yMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        set y1 [expr {[$box yMax] / double($dbu)}]
        if {$y1 <= $::south_top_edge + 1e-3} {
            lappend boxes [list south $x0 $y0 $x1 $y1]
            set band_y0 [expr {max($band_y0, $y1)}]
        } else {
            lappend boxes [list north $x0 $y0 $x1 $y1]
            set band_y1 [expr {min($band_y1, $y0)}]
        }
    }

    set streets {}
    set reports {}
    foreach side {north south} {
        set row [lsort -real -index 1 [lsearch -all -inline -index 0 $boxes $side]]
        for {set i 0} {$i < [llength $row] - 1} {incr i} {
            set edge [lindex $row $i 3]
            if {[lindex $row $i+1 1] - $edge <= $::open_gap_width} {
                continue
            }
            if {$side eq "north"} {
                set y0 $band_y0
                set y1 [expr {$band_y1 + $::street_depth}]
            } else {
                set y0 [expr {$band_y0 - $::street_depth}]
                set y1 $band_y1
            }
            set blockage [odb::dbBlockage_create $block \
                [micron [expr {$edge - $::street_half_width}]] [micron $y0] \
                [micron [expr {$edge + $::street_half_width}]] [micron $y1]]
            $blockage setMaxDensity $::street_density
            lappend streets $blockage
            lappend reports [format "x %.0f y %.0f to %.0f" $edge $y0 $y1]
        }
    }
    puts "  streets at [format %.0f $::street_density]%: [join $reports {, }]"
    return $streets
}

proc remove_streets {streets} {
    foreach blockage $streets {
        odb::dbBlockage_destroy $blockage
    }
}
