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

# Row balance: every split of banks and tables between the rows whose
# longer row, counting gaps rounded up to whole sites, comes within
# row_balance_tolerance of the shortest one
set bank_width [lindex [master_size $bank_master] 0]
set table_width [lindex [master_size $table_master] 0]
set gap [expr {ceil($macro_gap / $site_width) * $site_width}]
set wide_gap [expr {ceil($pin_gap / $site_width) * $site_width}]

proc row_length {banks tables pin_gap} {
    set count [expr {$banks + $tables}]
    if {$count == 0} {
        return 0.0
    }
    set gaps [expr {$count - 1}]
    set length [expr {$banks * $::bank_width + $tables * $::table_width}]
    if {$pin_gap} {
        return [expr {$length + ($gaps - 1) * $::gap + $::wide_gap}]
    }
    return [expr {$length + $gaps * $::gap}]
}

set row_splits {}
for {set banks 0} {$banks <= 2 * $engine_count} {incr banks} {
    for {set tables 0} {$tables <= $engine_count} {incr tables} {
        if {3 * $engine_count - $banks - $tables < 2} {
            continue
        }
        set north [row_length $banks $tables 0]
        set south [row_length [expr {2 * $engine_count - $banks}] [expr {$engine_count - $tables}] 1]
        lappend row_splits [list [expr {max($north, $south)}] $banks $tables $north $south]
    }
}
set row_splits [lsort -real -index 0 $row_splits]
set shortest_rows [lindex $row_splits 0 0]
set row_splits [lmap row_split $row_splits {
    expr {[lindex $row_split 0] <= $shortest_rows + $row_balance_tolerance ? $row_split : [continue]}
}]

# Engine order along each row is fixed, west to east, so an engine's span
# depends only on how many of its banks and its table go north. Every split
# that keeps the row counts is tried, and the one with the shortest longest
# span wins, then the shorter rows; the pin gap goes to the south boundary nearest the row centre.
proc row_slots {split side} {
    set slots {}
    foreach engine $::engine_list choice $split {
        lassign $choice banks table
        set roles {}
        if {$side eq "north"} {
            set roles [lrange {bank0 bank1} 0 [expr {$banks - 1}]]
            if {$table} {
                lappend roles table
            }
        } else {
            set roles [lrange {bank0 bank1} $banks end]
            if {!$table} {
                lappend roles table
            }
        }
        foreach role $roles {
            lappend slots [list $engine $role]
        }
    }
    return $slots
}

proc slot_width {slot} {
    return [expr {[lindex $slot 1] eq "table" ? $::table_width : $::bank_width}]
}

# Slot positions from the row's west end, and the index of the pin gap
proc row_layout {slots side} {
    set widths [lmap slot $slots {slot_width $slot}]
    set pin_index -1
    if {$side eq "south"} {
        set total [expr [join $widths +] + ([llength $slots] - 2) * $::gap + $::wide_gap]
        set x 0.0
        set nearest 1e9
        for {set i 0} {$i < [llength $slots] - 1} {incr i} {
            set x [expr {$x + [lindex $widths $i]}]
            set centre [expr {$x + $::wide_gap / 2.0}]
            if {abs($centre - $total / 2.0) < $nearest - 1e-6} {
                set nearest [expr {abs($centre - $total / 2.0)}]
                set pin_index $i
            }
            set x [expr {$x + $::gap}]
        }
    }
    set positions {}
    set x 0.0
    for {set i 0} {$i < [llength $slots]} {incr i} {
        lappend positions $x
        set x [expr {$x + [lindex $widths $i] + ($i == $pin_index ? $::wide_gap : $::gap)}]
    }
    return [list $positions $widths $pin_index]
}

proc engine_spans {split} {
    set spans [dict create]
    foreach side {north south} {
        set slots [row_slots $split $side]
        lassign [row_layout $slots $side] positions widths
        set offset [expr {-[row_length_of $side] / 2.0}]
        foreach slot $slots x $positions width $widths {
            set engine [lindex $slot 0]
            set x0 [expr {$offset + $x}]
            set x1 [expr {$x0 + $width}]
            if {[dict exists $spans $engine]} {
                lassign [dict get $spans $engine] a b
                set x0 [expr {min($x0, $a)}]
                set x1 [expr {max($x1, $b)}]
            }
            dict set spans $engine [list $x0 $x1]
        }
    }
    return $spans
}

proc row_length_of {side} {
    return [expr {$side eq "north" ? $::north_length : $::south_length}]
}

proc splits {engines banks tables} {
    if {[llength $engines] == 0} {
        return [expr {$banks == 0 && $tables == 0 ? [list {}] : {}}]
    }
    set result {}
    foreach engine_banks {0 1 2} {
        foreach table {0 1} {
            if {$engine_banks > $banks || $table > $tables} {
                continue
            }
            foreach rest [splits [lrange $engines 1 end] [expr {$banks - $engine_banks}] [expr {$tables - $table}]] {
                lappend result [concat [list [list $engine_banks $table]] $rest]
            }
        }
    }
    return $result
}

set best_split ""
foreach row_split $row_splits {
    lassign $row_split rows_length north_banks north_tables north_length south_length
    foreach split [splits $engine_list $north_banks $north_tables] {
        set longest 0.0
        set total 0.0
        dict for {engine span} [engine_spans $split] {
            set length [expr {[lindex $span 1] - [lindex $span 0]}]
            set longest [expr {max($longest, $length)}]
            set total [expr {$total + $length}]
        }
        set key [list $longest $total $rows_length]
        set better 0
        foreach value $key best [lrange $best_split 0 2] {
            if {$best_split eq "" || $value < $best - 1e-6} {
                set better 1
                break
            }
            if {$value > $best + 1e-6} {
                break
            }
        }
        if {$better} {
            set best_split [concat $key [list $split] $row_split]
        }
    }
}
lassign $best_split - - - split rows_length north_banks north_tables north_length south_length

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

# Macros: each row centred on the core, on the site grid. North macros hang
# from the north edge; south macros, flipped, stand on it.
set placed_macros {}
set row_reports {}
set pin_gap_box ""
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
    set slots [row_slots $split $side]
    lassign [row_layout $slots $side] positions widths pin_index
    set length [row_length_of $side]
    set start [expr {$core_x0 + floor(($core_x1 - $core_x0 - $length) / 2.0 / $site_width) * $site_width}]
    foreach slot $slots x $positions {
        lassign $slot engine role
        set inst [dict get $engines $engine $role]
        set height [lindex [master_size [[$inst getMaster] getName]] 1]
        place_macro -macro_name [$inst getName] -location [list [expr {$start + $x}] [expr {$top_edge - $height}]] \
            -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        lappend placed_macros [list $inst $side $engine $role]
    }
    set gaps {}
    for {set i 0} {$i < [llength $slots] - 1} {incr i} {
        set end [expr {$start + [lindex $positions $i] + [lindex $widths $i]}]
        lappend gaps [expr {$start + [lindex $positions $i+1] - $end}]
        if {$i == $pin_index} {
            set pin_gap_box [list $end [expr {$start + [lindex $positions $i+1]}]]
        }
    }
    lappend row_reports [list $side $start [expr {$start + $length}] $length $gaps \
        [join [lmap slot $slots {format "%d.%s" {*}$slot}] " "]]
}

# Rows and taps; the halo keeps standard cells off the macro edges. Row
# pieces too short to hold a tap pattern, as at the row ends, are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Soft blockages in the gaps and at their mouths, so that global placement
# leaves room for the wires that pass between the macros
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
set pin_x0 [expr {[lindex $pin_gap_box 0] + $macro_halo}]
set pin_x1 [expr {[lindex $pin_gap_box 1] - $macro_halo}]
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
