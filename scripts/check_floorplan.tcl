# Floorplan and scan targets of wse_top, held on the placed DEF

source flow/settings.tcl
set def_file build/place/wse_top.def
if {[info exists ::env(CHECK_DEF)]} {
    set def_file $::env(CHECK_DEF)
}

set pending_file signoff/pending
if {[info exists ::env(CHECK_PENDING)]} {
    set pending_file $::env(CHECK_PENDING)
}

# A miss listed in the pending file under its key stays open, not failed
proc listed {key} {
    if {![file readable $::pending_file]} {
        return 0
    }
    set stream [open $::pending_file]
    set text [read $stream]
    close $stream
    return [regexp -line "^$key\\s" $text]
}

set failures 0
proc result {name passed message {key ""}} {
    if {$passed} {
        puts "PASS $name: $message"
    } elseif {$key ne "" && [listed $key]} {
        puts "OPEN $name: $message, listed in $::pending_file as $key"
    } else {
        puts "FAIL $name: $message"
        incr ::failures
    }
}

# A check that stops on an error fails
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        result $name 0 "could not be checked: $message"
    }
}

if {[catch {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_def $def_file
} message]} {
    puts "FAIL read: $def_file: $message"
    exit 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

check die {
    set height [um [$die dy]]
    result die [expr {abs($height - 1200.0) < 1e-6 && abs($die_height - 1200.0) < 1e-6}] \
        [format "die %.2f x %.2f um, height 1200 um" [um [$die dx]] $height]
}

# Engines by query: two banks and a table each
set engines [dict create]
foreach inst $macros {
    if {[regexp {u_engine([0-9]+)[./]u_(bank0|bank1|table)[./]u_macro$} [$inst getName] - engine role]} {
        dict lappend engines $engine [list $role [[$inst getMaster] getName] $inst]
    }
}

check macros {
    set count [llength $macros]
    set outside {}
    set off_grid {}
    set overlaps {}
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend outside [$inst getName]
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend off_grid [$inst getName]
        }
    }
    for {set i 0} {$i < $count} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend overlaps "[[lindex $macros $i] getName] [[lindex $macros $j] getName]"
            }
        }
    }
    set incomplete {}
    dict for {engine members} $engines {
        set roles [lsort [lmap member $members {lindex $member 0}]]
        set masters [lmap member [lsort -index 0 $members] {lindex $member 1}]
        if {$roles ne {bank0 bank1 table} || $masters ne [list $bank_master $bank_master $table_master]} {
            lappend incomplete $engine
        }
    }
    set engine_count [dict size $engines]
    result macros [expr {$engine_count >= 3 && $engine_count <= 5 && $count == 3 * $engine_count &&
        [llength $incomplete] == 0 && [llength $outside] == 0 && [llength $off_grid] == 0 && [llength $overlaps] == 0}] \
        "$count macros of $engine_count engines, [llength $incomplete] engines incomplete, [llength $outside] outside the die, [llength $off_grid] off the grid, [llength $overlaps] overlapping"
}

check spans {
    set spans {}
    set long {}
    dict for {engine members} $engines {
        set x0 1e12
        set x1 -1e12
        foreach member $members {
            set box [[lindex $member 2] getBBox]
            set x0 [expr {min($x0, [um [$box xMin]])}]
            set x1 [expr {max($x1, [um [$box xMax]])}]
        }
        lappend spans [format "%d: %.0f um" $engine [expr {$x1 - $x0}]]
        if {$x1 - $x0 > $engine_span_limit} {
            lappend long $engine
        }
    }
    result spans [expr {[llength $long] == 0 && [llength $spans] > 0}] \
        "each engine's macros within $engine_span_limit um along the die ([join $spans {, }])"
}

check orientation {
    set wrong {}
    set middle [expr {$die_y1 / 2.0}]
    foreach inst $macros {
        set box [$inst getBBox]
        set north [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu > $middle}]
        set expected [expr {$north ? "R0" : "MX"}]
        if {[$inst getOrient] ne $expected} {
            lappend wrong "[$inst getName] [string map {R0 N MX FS R180 S MY FN} [$inst getOrient]]"
        }
    }
    result orientation [expr {[llength $wrong] == 0}] \
        "north macros N, south macros FS; wrong: [expr {[llength $wrong] ? [join $wrong {, }] : {none}}]"
}

check macro_edges {
    set off {}
    foreach inst $macros {
        set top [um [[$inst getBBox] yMax]]
        set rest [expr {fmod($top - $macro_edge_offset, $macro_edge_pitch)}]
        if {min($rest, $macro_edge_pitch - $rest) > 1e-3} {
            lappend off [$inst getName]
        }
    }
    result macro_edges [expr {[llength $off] == 0}] \
        "top edges $macro_edge_offset um above a multiple of $macro_edge_pitch um, [llength $off] off"
}

check keepout {
    set intruders {}
    set halo [expr {round($macro_halo * $dbu)}]
    foreach inst $cells {
        set box [$inst getBBox]
        foreach macro $macros {
            set m [$macro getBBox]
            if {[$box xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$box xMax] &&
                [$box yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$box yMax]} {
                lappend intruders [$inst getName]
                break
            }
        }
    }
    result keepout [expr {[llength $intruders] == 0}] \
        "no standard cell within $macro_halo um of a macro, [llength $intruders] inside[expr {[llength $intruders] ? " ([join [lrange $intruders 0 4] {, }])" : ""}]"
}

check utilization {
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set macro_area 0.0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller] && ![string match *decap* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    set message [format "%.1f%% against %.0f%% (%.0f um2 of cells over %.0f um2)" $utilization \
        $utilization_target $cell_area [expr {$core_area - $macro_area}]]
    result utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] $message \
        floorplan_utilization
}

# Pins by edge and layer
proc pin_edge {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

check pins {
    set wrong {}
    set south_gap {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box yMax] < [$die yMax] / 2} {
            lappend south_gap [list [$box xMin] [$box xMax]]
        }
    }
    # The pin gap is the widest one in the south row
    set south_gap [lsort -integer -index 0 $south_gap]
    set gap_x0 0
    set gap_x1 0
    for {set i 0} {$i < [llength $south_gap] - 1} {incr i} {
        set x0 [lindex $south_gap $i 1]
        set x1 [lindex $south_gap $i+1 0]
        if {$x1 - $x0 > $gap_x1 - $gap_x0} {
            set gap_x0 $x0
            set gap_x1 $x1
        }
    }
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr count
        if {[string match s_axis_* $name] || [string match scan_in* $name]} {
            set side west
            set layer $pin_layer_side
        } elseif {[string match m_axis_* $name] || [string match scan_out* $name]} {
            set side east
            set layer $pin_layer_side
        } else {
            set side south
            set layer $pin_layer_south
        }
        set pins [$bterm getBPins]
        if {[llength $pins] != 1} {
            lappend wrong "$name unplaced"
            continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set edge [pin_edge $bterm]
        if {$edge ne $side || [[$box getTechLayer] getName] ne $layer} {
            lappend wrong "$name $edge [[$box getTechLayer] getName]"
        } elseif {$side eq "south" && ([$box xMin] < $gap_x0 || [$box xMax] > $gap_x1)} {
            lappend wrong "$name outside the pin gap"
        }
    }
    result pins [expr {[llength $wrong] == 0}] \
        "$count ports: stream and scan on $pin_layer_side west and east, the rest on $pin_layer_south in the south gap; wrong: [expr {[llength $wrong] ? [join [lrange $wrong 0 5] {, }] : {none}}]"
}

check layers {
    set high {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 4} {
                lappend high [$net getName]
                break
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > 4} {
                    lappend high [$bterm getName]
                }
            }
        }
    }
    result layers [expr {$signal_layers eq "met1-met4" && [llength $high] == 0}] \
        "signals on $signal_layers, [llength $high] nets or pins above met4"
}

# Scan chains, traced back from each scan_out
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Driver of a net past the buffers that repair put in: {iterm ITERM},
# {port NAME} or NULL
# Setup repair buffers with inverter pairs too (inv, clkinv, bufinv), so the trace
# passes inverters and gives the source only where their count is even
proc source_of {net} {
    set inverted 0
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$inverted ? "NULL" : [list port [$bterm getName]]}]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {__(buf|clkbuf)_[0-9]+$} $master]} {
            return [expr {$inverted ? "NULL" : [list iterm $driver]}]
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

proc clock_root {net} {
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set next NULL
        foreach pin {CLK A} {
            if {[$inst findITerm $pin] ne "NULL"} {
                set next [[$inst findITerm $pin] getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

check scan {
    set problems {}
    set on_chains 0
    set lengths {}
    for {set k 0} {$k < $scan_chains} {incr k} {
        set domain [expr {$k == 0 ? "pclk" : "clk"}]
        set out_port [$block findBTerm "scan_out\[$k\]"]
        set in_port [$block findBTerm "scan_in\[$k\]"]
        if {$out_port eq "NULL" || $in_port eq "NULL" || [$out_port getNet] eq "NULL"} {
            lappend problems "chain $k has no ports"
            continue
        }
        set source [source_of [$out_port getNet]]
        if {[lindex $source 0] ne "iterm" || [[[lindex $source 1] getInst] findITerm SCD] eq "NULL"} {
            lappend problems "scan_out\[$k\] is not driven by a chain"
            continue
        }
        set inst [[lindex $source 1] getInst]
        set length 0
        set mixed 0
        set last $inst
        while {1} {
            if {[$inst findITerm SCD] eq "NULL"} {
                lappend problems "chain $k passes [$inst getName], no scan flop"
                break
            }
            incr length
            if {[clock_root [[$inst findITerm CLK] getNet]] ne $domain} {
                incr mixed
            }
            set net [[$inst findITerm SCD] getNet]
            if {$net eq "NULL"} {
                lappend problems "chain $k is open at [$inst getName]"
                break
            }
            set source [source_of $net]
            if {$source eq [list port "scan_in\[$k\]"]} {
                break
            }
            if {[lindex $source 0] ne "iterm" || $length > 1000000} {
                lappend problems "chain $k is open at [$inst getName]"
                break
            }
            set inst [[lindex $source 1] getInst]
        }
        if {$mixed} {
            lappend problems "chain $k has $mixed flops off $domain"
        }
        # The last flop must not be a synchronizer's first stage: D from the
        # other domain, or, inside a synchronizer, from anything but its own domain
        set data [[$last findITerm D] getNet]
        set source_domain ""
        if {$data ne "NULL"} {
            set source [source_of $data]
            if {[lindex $source 0] eq "iterm" && [[[lindex $source 1] getInst] findITerm CLK] ne "NULL"} {
                set source_domain [clock_root [[[[lindex $source 1] getInst] findITerm CLK] getNet]]
            }
        }
        if {($source_domain ne "" && $source_domain ne $domain) ||
            ([string match -nocase *sync* [$last getName]] && $source_domain ne $domain)} {
            lappend problems "chain $k ends on [$last getName], a synchronizer's first stage"
        }
        lappend lengths $length
        incr on_chains $length
    }
    set scan_flops 0
    foreach inst $cells {
        if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
            incr scan_flops
        }
    }
    if {$on_chains != $scan_flops} {
        lappend problems "$on_chains of $scan_flops scan flops on chains"
    }
    result scan [expr {[llength $problems] == 0}] \
        "$scan_chains chains of [join $lengths { }] flops, chain 0 on pclk and 1 to 7 on clk; [expr {[llength $problems] ? [join $problems {, }] : {no faults}}]"
}

if {$failures > 0} {
    puts "$failures floorplan checks failed"
    exit 1
}
puts "floorplan checks passed"
exit 0
