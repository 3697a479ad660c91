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

# Die and rows
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# Macros by engine and role
proc find_macro {block master engine role} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        if {[regexp "u_engine${engine}\[./\]u_${role}\[./\]u_macro\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "engine $engine $role: [llength $found] instances of $master"
    }
    return [lindex $found 0]
}

proc role_master {role} {
    if {$role eq "table"} {
        return $::table_master
    }
    return $::bank_master
}

proc master_size {master} {
    set db_master [[ord::get_db] findMaster $master]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$db_master getWidth] / double($dbu)}] [expr {[$db_master getHeight] / double($dbu)}]]
}

# Each row is centred on the core. Gaps are rounded up to whole sites so
# that every macro edge lies on the site grid.
proc row_widths {row} {
    set widths {}
    foreach slot $row {
        lappend widths [lindex [master_size [role_master [lindex $slot 1]]] 0]
    }
    return $widths
}

proc row_gaps {row pin_gap_index} {
    set gaps {}
    for {set i 0} {$i < [llength $row] - 1} {incr i} {
        set gap $::macro_gap
        if {$i + 1 == $pin_gap_index} {
            set gap $::pin_gap
        }
        lappend gaps [expr {ceil($gap / $::site_width) * $::site_width}]
    }
    return $gaps
}

set placed_macros {}
set row_reports {}
foreach side {north south} {
    if {$side eq "north"} {
        set row $north_row
        set pin_gap_index -1
        set top_edge $north_top_edge
        set orientation R0
    } else {
        set row $south_row
        set pin_gap_index $pin_gap_after
        set top_edge $south_top_edge
        set orientation MX
    }
    if {abs(fmod($top_edge - $macro_edge_offset, $macro_edge_pitch)) > 1e-6 &&
        abs(fmod($top_edge - $macro_edge_offset, $macro_edge_pitch) - $macro_edge_pitch) > 1e-6} {
        error "$side row: top edge $top_edge is off the $macro_edge_pitch um grid"
    }
    set widths [row_widths $row]
    set gaps [row_gaps $row $pin_gap_index]
    set length [expr [join [concat $widths $gaps] +]]
    set start [expr {$core_x0 + floor(($core_x1 - $core_x0 - $length) / 2.0 / $site_width) * $site_width}]
    set x $start
    foreach slot $row width $widths gap [concat $gaps 0] {
        lassign $slot engine role
        set master [role_master $role]
        set inst [find_macro $block $master $engine $role]
        set height [lindex [master_size $master] 1]
        # North macros hang from the top edge; south macros, flipped, stand on it
        set y [expr {$top_edge - $height}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        lappend placed_macros [list $inst $side $engine $role]
        set x [expr {$x + $width + $gap}]
    }
    lappend row_reports [list $side $start [expr {$start + $length}] $length $gaps]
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
set gap_boxes {}
foreach side {north south} {
    set boxes [lsort -real -index 1 [lsearch -all -inline -index 0 $macro_boxes $side]]
    for {set i 0} {$i < [llength $boxes] - 1} {incr i} {
        lassign [lindex $boxes $i] - - ya0 xa1 ya1
        lassign [lindex $boxes [expr {$i + 1}]] - xb0 yb0 - yb1
        set y0 [expr {min($ya0, $yb0) - $mouth_depth}]
        set y1 [expr {max($ya1, $yb1) + $mouth_depth}]
        soft_blockage $xa1 [expr {max($y0, $core_y0)}] $xb0 [expr {min($y1, $core_y1)}]
        lappend gap_boxes [list $side $xa1 $xb0]
    }
}

# Pins
set west_pins [concat [get_ports s_axis_*] [get_ports scan_in*]]
set east_pins [concat [get_ports m_axis_*] [get_ports scan_out*]]
set south_pins [concat [get_ports apb_*] [get_ports {irq clk rst_n pclk presetn test_mode scan_en}]]
set band_y0 [expr {$south_top_edge + $macro_halo}]
set band_y1 [expr {$north_top_edge - [lindex [master_size $bank_master] 1] - $macro_halo}]
set pin_gap_box [lindex [lsearch -all -inline -index 0 $gap_boxes south] [expr {$pin_gap_after - 1}]]
set pin_x0 [expr {[lindex $pin_gap_box 1] + $macro_halo}]
set pin_x1 [expr {[lindex $pin_gap_box 2] - $macro_halo}]
set_io_pin_constraint -pin_names $west_pins -region left:$band_y0-$band_y1
set_io_pin_constraint -pin_names $east_pins -region right:$band_y0-$band_y1
set_io_pin_constraint -pin_names $south_pins -region bottom:$pin_x0-$pin_x1
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_south \
    -min_distance 1 -min_distance_in_tracks

# Figures
puts "Floorplan of wse_top"
puts [format "  die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
foreach report $row_reports {
    lassign $report side x0 x1 length gaps
    puts [format "  %s row: x %.2f to %.2f, length %.2f um, gaps %s um" $side $x0 $x1 $length \
        [join [lmap gap $gaps {format %.2f $gap}] " "]]
}
set spans {}
for {set engine 0} {$engine < 5} {incr engine} {
    set x0 1e9
    set x1 -1e9
    foreach box [lsearch -all -inline -index 2 $placed_macros $engine] {
        set bbox [[lindex $box 0] getBBox]
        set x0 [expr {min($x0, [$bbox xMin] / double($dbu))}]
        set x1 [expr {max($x1, [$bbox xMax] / double($dbu))}]
    }
    lappend spans [format "%d: %.0f to %.0f (%.2f mm)" $engine $x0 $x1 [expr {($x1 - $x0) / 1000.0}]]
}
puts "  engine macros along the die, [join $spans {, }]"
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match *decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "  core area %.0f um2, macro area %.0f um2, standard cells %.0f um2" \
    $core_area $macro_area $cell_area]
puts [format "  utilization %.1f%% (standard cells over core less macros)" \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

write_db build/floorplan/wse_top.odb
write_def build/floorplan/wse_top.def
