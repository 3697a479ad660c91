# Floorplan of wse_top: die, rows, SRAM rows, blockages, pins and taps

source flow/settings.tcl
file mkdir build/floorplan

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design wse_top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    set site_object [$lib findSite $site]
    if {$site_object ne "NULL"} {
        set site_width [expr {[$site_object getWidth] / double($dbu)}]
    }
}

proc master_size {master} {
    set db_master [[ord::get_db] findMaster $master]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$db_master getWidth] / double($dbu)}] [expr {[$db_master getHeight] / double($dbu)}]]
}

proc master_area {master} {
    return [expr {[$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}]
}

# Macros by engine and role, found by master and instance name
set engines [dict create]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne $bank_master && $master ne $table_master} {
        continue
    }
    if {![regexp {u_engine([0-9]+)[./]u_(bank0|bank1|table)[./]u_macro$} [$inst getName] - engine role]} {
        error "[$inst getName] ($master) belongs to no engine"
    }
    if {[dict exists $engines $engine $role]} {
        error "engine $engine has two $role macros"
    }
    if {($role eq "table") != ($master eq $table_master)} {
        error "[$inst getName] is a $master"
    }
    dict set engines $engine $role $inst
    set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
}
set engine_list [lsort -integer [dict keys $engines]]
set engine_count [llength $engine_list]
if {$engine_count < 3 || $engine_count > 5} {
    error "$engine_count engines, expected 3 to 5"
}
foreach engine $engine_list {
    if {[dict size [dict get $engines $engine]] != 3} {
        error "engine $engine has [dict size [dict get $engines $engine]] of its three macros"
    }
}

# Standard-cell area that the die is sized for: the netlist with every flop
# at its scan twin's size, the spare share and the taps
proc scan_twin_area {master} {
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} [$master getName] - kind drive]} {
        return [master_area $master]
    }
    foreach strength [list $drive 1 2 4] {
        set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s${kind}_$strength]
        if {$twin ne "NULL"} {
            return [master_area $twin]
        }
    }
    return [master_area $master]
}

set netlist_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set netlist_area [expr {$netlist_area + [master_area $master]}]
    set scan_area [expr {$scan_area + [scan_twin_area $master]}]
}
set spare_area [expr {$spare_share * $scan_area}]
set tap_size [master_size $tap_master]
set tap_share [expr {[lindex $tap_size 0] / (2.0 * $tap_distance)}]
set sized_area [expr {$scan_area + $spare_area}]

# Row order comes from the settings, west to east. Inside an engine's group
# the macros stand macro_gap apart; the row's spare length is shared by the
# engine boundaries marked with a bar. Each row runs from core edge to core
# edge, so the shortest row has macro_gap at every boundary.
set bank_width [lindex [master_size $bank_master] 0]
set table_width [lindex [master_size $table_master] 0]
set gap [expr {ceil($macro_gap / $site_width) * $site_width}]

proc row_entries {row} {
    set entries {}
    set wide 0
    foreach word $row {
        if {$word eq "|"} {
            set wide 1
            continue
        }
        if {![regexp {^([0-9]+)\.(bank0|bank1|table)$} $word - engine role]} {
            error "row entry $word is not engine.role"
        }
        if {![dict exists $::engines $engine $role]} {
            error "row entry $word names no macro"
        }
        lappend entries [list $engine $role $wide]
        set wide 0
    }
    return $entries
}

proc entry_width {entry} {
    return [expr {[lindex $entry 1] eq "table" ? $::table_width : $::bank_width}]
}

set rows [dict create north [row_entries $north_row] south [row_entries $south_row]]
set placed_roles {}
foreach side {north south} {
    foreach entry [dict get $rows $side] {
        lappend placed_roles "[lindex $entry 0].[lindex $entry 1]"
    }
}
if {[llength [lsort -unique $placed_roles]] != 3 * $engine_count || [llength $placed_roles] != 3 * $engine_count} {
    error "the rows hold [llength $placed_roles] macros, [llength [lsort -unique $placed_roles]] distinct, for $engine_count engines"
}

proc shortest_row {side} {
    set entries [dict get $::rows $side]
    set length [expr {([llength $entries] - 1) * $::gap}]
    foreach entry $entries {
        set length [expr {$length + [entry_width $entry]}]
    }
    return $length
}
set north_length [shortest_row north]
set south_length [shortest_row south]
set rows_length [expr {max($north_length, $south_length)}]

# Die length: the core that gives a utilization, taps included, but never
# shorter than the longer row
set core_height [expr {$die_height - 2 * $core_margin}]
proc die_length {utilization} {
    set free_area [expr {$::sized_area / ($utilization / 100.0 - $::tap_share)}]
    return [expr {($free_area + $::macro_area) / $::core_height + 2 * $::core_margin}]
}
set target_length [die_length $utilization_target]
set routable_length [die_length $utilization_routable]
set rows_die_length [expr {$rows_length + 2 * $core_margin}]
if {$die_width_frozen ne ""} {
    set die_width $die_width_frozen
    set length_source "frozen"
} elseif {max($target_length, $routable_length) >= $rows_die_length} {
    set die_width [expr {ceil(max($target_length, $routable_length))}]
    set length_source [expr {$routable_length > $target_length ? "routable utilization" : "utilization target"}]
} else {
    set die_width [expr {ceil($rows_die_length)}]
    set length_source "macro rows"
}

# Die and rows
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/make_tracks.tcl

# The core snaps to the site grid, so the rows start from where it ended up
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

# Macros: north macros hang from the north edge; south macros, flipped,
# stand on it. Positions are snapped to the site grid from the west end.
set placed_macros {}
set row_reports {}
set pin_gap_box ""
set wide_gap_width 0.0
foreach side {north south} {
    if {$side eq "north"} {
        set top_edge $north_top_edge
        set orientation R0
    } else {
        set top_edge $south_top_edge
        set orientation MX
    }
    set rest [expr {fmod($top_edge - $macro_edge_offset, $macro_edge_pitch)}]
    if {min($rest, $macro_edge_pitch - $rest) > 1e-6} {
        error "$side row: top edge $top_edge is off the $macro_edge_pitch um grid"
    }
    set entries [dict get $rows $side]
    set wide_count [llength [lsearch -all -index 2 $entries 1]]
    set spare [expr {$core_x1 - $core_x0 - [shortest_row $side]}]
    if {$spare < 0} {
        error "$side row is [format %.2f [shortest_row $side]] um, longer than the core"
    }
    if {$wide_count == 0 && $spare > $site_width} {
        error "$side row has no boundary for its spare length"
    }
    set share [expr {$wide_count ? $spare / $wide_count : 0.0}]
    set x $core_x0
    set gaps {}
    set slots {}
    set last_end ""
    foreach entry $entries {
        lassign $entry engine role wide
        if {$last_end ne ""} {
            set x [expr {$x + $gap + ($wide ? $share : 0.0)}]
            set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
            lappend gaps [expr {$x - $last_end}]
            if {$side eq "south" && $x - $last_end > $wide_gap_width} {
                set wide_gap_width [expr {$x - $last_end}]
                set pin_gap_box [list $last_end $x]
            }
        }
        if {[lindex $entries end] eq $entry} {
            set x [expr {$core_x0 + floor(($core_x1 - $core_x0 - [entry_width $entry]) / $site_width) * $site_width}]
        }
        set inst [dict get $engines $engine $role]
        set height [lindex [master_size [[$inst getMaster] getName]] 1]
        place_macro -macro_name [$inst getName] -location [list $x [expr {$top_edge - $height}]] \
            -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        lappend placed_macros [list $inst $side $engine $role]
        lappend slots "$engine.$role"
        set last_end [expr {$x + [entry_width $entry]}]
        set x $last_end
    }
    lappend row_reports [list $side $core_x0 $last_end [expr {$last_end - $core_x0}] $gaps [join $slots " "]]
}
if {$wide_gap_width < $pin_gap + 2 * $macro_halo} {
    error [format "the widest south gap is %.2f um, less than the pin gap of %.2f um and its halos" \
        $wide_gap_width $pin_gap]
}

# Rows and taps; the halo keeps standard cells off the macro edges. Row
# pieces too short to hold a tap pattern, as at the row ends, are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Soft blockages in the narrow gaps and at their mouths, so that global
# placement leaves room for the wires that pass between the macros. The
# wide gaps at engine boundaries are there to hold logic and stay open.
proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc soft_blockage {x0 y0 x1 y1} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [um $x0] [um $y0] [um $x1] [um $y1]]
    $blockage setSoft
}

set macro_boxes {}
foreach entry $placed_macros {
    set box [[lindex $entry 0] getBBox]
    lappend macro_boxes [list [lindex $entry 1] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach side {north south} {
    set boxes [lsort -real -index 1 [lsearch -all -inline -index 0 $macro_boxes $side]]
    for {set i 0} {$i < [llength $boxes] - 1} {incr i} {
        lassign [lindex $boxes $i] - - ya0 xa1 ya1
        lassign [lindex $boxes [expr {$i + 1}]] - xb0 yb0 - yb1
        if {$xb0 - $xa1 > $open_gap_width} {
            continue
        }
        set y0 [expr {min($ya0, $yb0) - $mouth_depth}]
        set y1 [expr {max($ya1, $yb1) + $mouth_depth}]
        soft_blockage $xa1 [expr {max($y0, $core_y0)}] $xb0 [expr {min($y1, $core_y1)}]
    }
}

# Pins
set west_pins [concat [get_ports s_axis_*] [get_ports scan_in*]]
set east_pins [concat [get_ports m_axis_*] [get_ports scan_out*]]
set south_pins [concat [get_ports apb_*] [get_ports {irq clk rst_n pclk presetn test_mode scan_en}]]
set band_y0 [expr {$south_top_edge + $macro_halo}]
set band_y1 [expr {$north_top_edge - [lindex [master_size $bank_master] 1] - $macro_halo}]
set pin_centre [expr {([lindex $pin_gap_box 0] + [lindex $pin_gap_box 1]) / 2.0}]
set pin_x0 [expr {$pin_centre - $pin_gap / 2.0 + $macro_halo}]
set pin_x1 [expr {$pin_centre + $pin_gap / 2.0 - $macro_halo}]
set_io_pin_constraint -pin_names $west_pins -region left:$band_y0-$band_y1
set_io_pin_constraint -pin_names $east_pins -region right:$band_y0-$band_y1
set_io_pin_constraint -pin_names $south_pins -region bottom:$pin_x0-$pin_x1
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_south \
    -min_distance 1 -min_distance_in_tracks

# Figures
set core_area [expr {($core_x1 - $core_x0) * $core_height}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && ![string match *decap* [$master getName]]} {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
puts "Floorplan of wse_top"
puts [format "  %d engines, %d macros, %.0f um2" $engine_count [llength $placed_macros] $macro_area]
foreach report $row_reports {
    lassign $report side x0 x1 length gaps slots
    puts [format "  %s row: x %.2f to %.2f, length %.2f um, gaps %s um" $side $x0 $x1 $length \
        [join [lmap value $gaps {format %.2f $value}] " "]]
    puts "    engine.role west to east: $slots"
}
puts [format "  netlist cells %.0f um2, with scan flops %.0f um2, spares %.0f um2, taps %.2f%% of free area" \
    $netlist_area $scan_area $spare_area [expr {100.0 * $tap_share}]]
puts [format "  die length: %.2f um for the rows' shortest length of %.2f um, %.2f um at %.0f%% utilization, %.2f um at %.0f%%, chosen %.2f um (%s)" \
    $rows_die_length $rows_length $target_length $utilization_target $routable_length $utilization_routable \
    $die_width $length_source]
puts [format "  die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
    [expr {$core_x1 - $core_x0}] $core_height]
set spans {}
foreach engine $engine_list {
    set x0 1e9
    set x1 -1e9
    foreach entry [lsearch -all -inline -index 2 $placed_macros $engine] {
        set bbox [[lindex $entry 0] getBBox]
        set x0 [expr {min($x0, [$bbox xMin] / double($dbu))}]
        set x1 [expr {max($x1, [$bbox xMax] / double($dbu))}]
    }
    lappend spans [format "%d: %.0f to %.0f (%.2f mm)" $engine $x0 $x1 [expr {($x1 - $x0) / 1000.0}]]
}
puts "  engine macros along the die, [join $spans {, }]"
puts [format "  core area %.0f um2, macro area %.0f um2, standard cells and taps %.0f um2" \
    $core_area $macro_area $cell_area]
puts [format "  utilization %.1f%% now, %.1f%% planned with scan flops and spares" \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}] \
    [expr {100.0 * ($cell_area - $netlist_area + $sized_area) / ($core_area - $macro_area)}]]

write_db build/floorplan/wse_top.odb
write_def build/floorplan/wse_top.def
