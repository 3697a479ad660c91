# Revision B of wse_top: metal-only ECO on spare cells of the routed revision A

source flow/settings.tcl
set out build/revb/eco
file mkdir $out

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db build/final/wse_top.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix sky130_fd_sc_hd__
set gate_limit 30

# Placement of revision A
proc placement_table {} {
    set table [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $table
}
set revision_a [placement_table]

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers by their RTL name; synthesis appends the flop kind after a dollar
set registers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp {^(.*)\$_[A-Z0-9_]+_$} [plain_name $inst] - rtl_name]} {
        dict lappend registers $rtl_name $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
        error "no single register $name in the layout"
    }
    return [lindex [dict get $::registers $name] 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[plain_name $inst]/$pin is on no net"
    }
    return [$iterm getNet]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[plain_name $inst] has no output"
}

# Spare cells
# A spare is free while every input sits on its group's tie net and its
# output drives nothing; a spare flop only needs its D on the tie net.
set spares [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_(.+)_([0-9]+)$} [$inst getName] - group cell]} {
        continue
    }
    if {[[$inst getMaster] getName] ne "$prefix$cell"} {
        continue
    }
    set tie [$block findNet spare_${group}_tie_lo]
    if {$tie eq "NULL"} {
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$mterm getName]
        if {[[$inst getMaster] isSequential]} {
            if {$name eq "D" && [$iterm getNet] ne $tie} {
                set free 0
            }
        } elseif {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
            set free 0
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            set free 0
        }
    }
    if {$free} {
        dict lappend spares $cell $inst
    }
}
set tie_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_[0-9]+_tie$} [$inst getName]]} {
        lappend tie_cells $inst
    }
}

# A spare flop must hang on a leaf of the free-running clk tree; the held
# access gate and the engines' gates stop their leaves for longer than a cycle
proc on_plain_clock {flop clock} {
    set net [pin_net $flop CLK]
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq $clock}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf)[a-z0-9]*_[0-9]+$} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [pin_net $driver A]
    }
    return 0
}

# Nearest free spare of a kind to a point in database units
proc take_spare {cell x y} {
    set best ""
    set best_distance 1e18
    foreach inst [dict get $::spares $cell] {
        if {$cell eq "sdfxtp_1" && ![on_plain_clock $inst clk]} {
            continue
        }
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free spare $cell left"
    }
    dict set ::spares $cell [lsearch -all -inline -not -exact [dict get $::spares $cell] $best]
    return $best
}

proc anchor {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [centre $inst] cx cy
        incr x $cx
        incr y $cy
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Every net that gains or loses a pin is routed again
set touched [dict create]
# Spares are dont_touch, which also bars rewiring, so the mark is lifted
# for the edit and put back
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
    $inst setDoNotTouch $kept
    lappend ::moved_pins [list $::change [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
}
set moved_pins {}

set used [open $out/spares_used.txt w]
global_route -start_incremental

# Change a: the contested select of each engine is tied off
# Its loads move to the tie net of the nearest spare group; the register
# stays on its scan chain and drives only the next shift input.
set change a
set tied 0
set ties {}
foreach name [lsort [dict keys $registers *.u_flood.contested]] {
    set flop [register $name]
    set loads {}
    foreach iterm [[pin_net $flop Q] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} {
        error "$name drives no logic"
    }
    lassign [anchor [lmap iterm $loads {$iterm getInst}]] x y
    set best ""
    set best_distance 1e18
    foreach tie $tie_cells {
        lassign [centre $tie] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$distance < $best_distance} {
            set best $tie
            set best_distance $distance
        }
    }
    set tie_net [[$best findITerm LO] getNet]
    foreach iterm $loads {
        move_pin $iterm $tie_net
        incr tied
    }
    lappend ties $best
    lassign [centre $best] tx ty
    puts $used [format "a %s %s %.2f %.2f %s %d" [$best getName] [[$best getMaster] getName] \
        [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}] $name [llength $loads]]
}
set gates_a [llength $ties]
puts "ECO change a: $gates_a gates (tie cells), $tied pins of the contested selects tied low"
if {$gates_a == 0} {
    error "no contested register found"
}

# Change b: STATUS[1] NO_MARKER and IRQ_ENABLE[1]
set change b
set signal [dict create]
foreach {key name pin} {
    request_seen u_registers.request_seen Q
    acknowledge u_registers.acknowledge Q
    held_write u_registers.held_write Q
    held_wdata1 u_registers.held_wdata[1] Q
    select_irq_enable u_registers.select_irq_enable Q
    select_status u_registers.select_status Q
    select_any u_registers.select_any Q
    select_tiles_in u_registers.select_tiles_in Q
    select_tiles_out u_registers.select_tiles_out Q
    select_framing_errors u_registers.select_framing_errors Q
    select_no_marker_tiles u_registers.select_no_marker_tiles Q
    select_engine_busy u_registers.select_engine_busy Q
    select_cycles_last u_registers.select_cycles_last Q
    select_cycles_max u_registers.select_cycles_max Q
    no_marker_event u_dispatcher.no_marker_event Q
    reset_n u_registers.status_framing RESET_B
    irq_old u_registers.irq_request D
    read_old u_registers.read_data[1] D
} {
    dict set signal $key [pin_net [register $name] $pin]
}

# The new bits are spare scan flops without a reset pin, so the core's
# synchronized reset enters their D as data
set new_flops {}
foreach {key like} {status_no_marker u_registers.status_framing irq_enable_no_marker u_registers.irq_enable_framing} {
    lassign [centre [register $like]] x y
    set flop [take_spare sdfxtp_1 $x $y]
    dict set signal $key [pin_net $flop Q]
    dict set flop_of $key $flop
    lappend new_flops $flop
}

# Each line: name, spare kind, then pin and signal pairs
set status_patch {
    request_seen_n inv_2 {A request_seen}
    access nor2_2 {A acknowledge B request_seen_n}
    write_n nand2_2 {A access B held_write}
    write inv_2 {A write_n}
    status_select_n nand2_2 {A select_status B held_wdata1}
    status_keep mux2_2 {A0 status_select_n A1 write_n S write_n}
    status_hold_n a21oi_2 {A1 status_no_marker A2 status_keep B1 no_marker_event}
    reset inv_2 {A reset_n}
    status_next nor2_2 {A status_hold_n B reset}
    enable_write_n nand2_2 {A write B select_irq_enable}
    enable_hold mux2_2 {A0 held_wdata1 A1 irq_enable_no_marker S enable_write_n}
    enable_next mux2_2 {A0 tie A1 enable_hold S reset_n}
    irq_n a21oi_2 {A1 status_no_marker A2 irq_enable_no_marker B1 irq_old}
    irq_next inv_2 {A irq_n}
    later_tiles nor2_2 {A select_tiles_in B select_tiles_out}
    later_counts nor2_2 {A select_framing_errors B select_no_marker_tiles}
    later_cycles nor2_2 {A select_cycles_last B select_cycles_max}
    later_part nand2_2 {A later_tiles B later_counts}
    later_free nor2_2 {A later_part B select_engine_busy}
    later nand2_2 {A later_free B later_cycles}
    neither nor2_2 {A select_status B select_irq_enable}
    read_any_n nand2_2 {A access B select_any}
    read_ours nor2_2 {A held_write B neither}
    read_free nor2_2 {A read_any_n B later}
    read_enable_n nand2_2 {A read_ours B read_free}
    read_bit mux2_2 {A0 irq_enable_no_marker A1 status_no_marker S select_status}
    read_next mux2_2 {A0 read_bit A1 read_old S read_enable_n}
}
set status_loads {
    status_no_marker D status_next
    irq_enable_no_marker D enable_next
    u_registers.irq_request D irq_next
    u_registers.read_data[1] D read_next
}

# Weight of a wire by its driver: the added wire counts more on a weak one
proc drive_weight {inst} {
    if {![regexp {_([0-9]+)$} [[$inst getMaster] getName] - strength]} {
        return 1.0
    }
    return [expr {$strength == 0 ? 8.0 : 4.0 / $strength}]
}

# A signal from a weak driver that also feeds a buffer is tapped after the
# buffer, since the patch can add a few hundred microns of wire to it
foreach key [dict keys $signal] {
    set net [dict get $signal $key]
    set driver [driver_inst $net]
    if {$driver eq "" || [drive_weight $driver] < 4.0} {
        continue
    }
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf)_[0-9]+$} [[$load getMaster] getName]]} {
            dict set signal $key [[output_iterm $load] getNet]
            puts "ECO change b: $key tapped after [plain_name $load]"
            break
        }
    }
}

# Candidate spares: of each kind, the free ones nearest the read-back register
lassign [anchor [concat $new_flops [list [register u_registers.read_data[1]]]]] centre_x centre_y
set pool [dict create]
foreach {name cell pins} $status_patch {
    if {[dict exists $pool $cell]} {
        continue
    }
    set ranked {}
    foreach inst [dict get $spares $cell] {
        lassign [centre $inst] x y
        lappend ranked [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $inst]
    }
    dict set pool $cell [lmap entry [lrange [lsort -real -index 0 $ranked] 0 23] {lindex $entry 1}]
}

# Nets of the patch: a fixed driver or a patch gate, and the gates and
# registers that it feeds
set fixed_loads [dict create]
foreach {target pin key} $status_loads {
    set inst [expr {[dict exists $flop_of $target] ? [dict get $flop_of $target] : [register $target]}]
    dict lappend fixed_loads $key [centre $inst]
}
set patch_nets [dict create]
foreach {name cell pins} $status_patch {
    foreach {pin key} $pins {
        if {$key ne "tie"} {
            dict lappend patch_nets $key $name
        }
    }
}
foreach key [dict keys $fixed_loads] {
    if {![dict exists $patch_nets $key]} {
        dict set patch_nets $key {}
    }
}
set gate_cell [dict create]
foreach {name cell pins} $status_patch {
    dict set gate_cell $name $cell
}
set net_source [dict create]
dict for {key loads} $patch_nets {
    if {[dict exists $gate_cell $key]} {
        dict set net_source $key [list gate $key 2.0]
    } elseif {[dict exists $flop_of $key]} {
        set flop [dict get $flop_of $key]
        dict set net_source $key [list fixed [centre $flop] [drive_weight $flop]]
    } else {
        set driver [driver_inst [dict get $signal $key]]
        if {$driver eq ""} {
            error "no driver on the patch input $key"
        }
        dict set net_source $key [list fixed [centre $driver] [drive_weight $driver]]
    }
}

# Weighted square of the half-perimeter of every patch net, in um, for an
# assignment of spares; slew grows faster than length, so long nets count more
proc patch_cost {assign} {
    set cost 0.0
    dict for {key loads} $::patch_nets {
        lassign [dict get $::net_source $key] kind source weight
        set points [expr {[dict exists $::fixed_loads $key] ? [dict get $::fixed_loads $key] : {}}]
        lappend points [expr {$kind eq "gate" ? [centre [dict get $assign $source]] : $source}]
        foreach gate $loads {
            lappend points [centre [dict get $assign $gate]]
        }
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
        set cost [expr {$cost + $weight * $length * $length}]
    }
    return $cost
}

# Start from the nearest spares, then move or swap gates among the
# candidates while the cost falls
set assign [dict create]
set taken [dict create]
foreach {name cell pins} $status_patch {
    foreach inst [dict get $pool $cell] {
        if {![dict exists $taken $inst]} {
            dict set assign $name $inst
            dict set taken $inst $name
            break
        }
    }
    if {![dict exists $assign $name]} {
        error "no free spare $cell left"
    }
}
set cost [patch_cost $assign]
set start_cost $cost
for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    foreach {name cell pins} $status_patch {
        foreach inst [dict get $pool $cell] {
            set current [dict get $assign $name]
            if {$inst eq $current} {
                continue
            }
            set trial $assign
            dict set trial $name $inst
            set other [expr {[dict exists $taken $inst] ? [dict get $taken $inst] : ""}]
            if {$other ne ""} {
                dict set trial $other $current
            }
            set trial_cost [patch_cost $trial]
            if {$trial_cost < $cost * 0.999} {
                set assign $trial
                set cost $trial_cost
                dict unset taken $current
                dict set taken $inst $name
                if {$other ne ""} {
                    dict set taken $current $other
                }
                set improved 1
            }
        }
    }
    if {!$improved} {
        break
    }
}
puts [format "ECO change b: weighted wire cost %.3g from %.3g at the nearest spares, %d passes" \
    $cost $start_cost [expr {$pass + 1}]]

set gates_b [llength $new_flops]
set patch_cells $new_flops
foreach {name cell pins} $status_patch {
    set inst [dict get $assign $name]
    dict set spares $cell [lsearch -all -inline -not -exact [dict get $spares $cell] $inst]
    set tie [$block findNet [regsub {_[a-z0-9]+_[0-9]+_[0-9]+$} [$inst getName] {}]_tie_lo]
    foreach {pin key} $pins {
        set net [expr {$key eq "tie" ? $tie : [dict get $signal $key]}]
        move_pin [$inst findITerm $pin] $net
    }
    set net [odb::dbNet_create $block revb_$name]
    $inst setDoNotTouch 0
    [output_iterm $inst] connect $net
    $inst setDoNotTouch 1
    dict set touched [$net getName] $net
    dict set signal $name $net
    lappend patch_cells $inst
    incr gates_b
}
foreach {target pin key} $status_loads {
    set inst [expr {[dict exists $flop_of $target] ? [dict get $flop_of $target] : [register $target]}]
    move_pin [$inst findITerm $pin] [dict get $signal $key]
}
foreach inst $patch_cells {
    lassign [centre $inst] x y
    puts $used [format "b %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "ECO change b: $gates_b gates, status_no_marker on [[dict get $flop_of status_no_marker] getName],\
 irq_enable_no_marker on [[dict get $flop_of irq_enable_no_marker] getName]"
close $used

set pins_file [open $out/pins.txt w]
foreach entry $moved_pins {
    puts $pins_file [join $entry]
}
close $pins_file

set registers_file [open $out/registers.txt w]
foreach key {status_no_marker irq_enable_no_marker} {
    puts $registers_file "u_registers.$key [[dict get $flop_of $key] getName]"
}
close $registers_file

foreach {change gates} [list a $gates_a b $gates_b] {
    if {$gates > $gate_limit} {
        error "change $change takes $gates gates, more than $gate_limit"
    }
}

# New wires for the touched nets only
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# Antennas must be mended in metal, since a diode would be a new cell, and
# vias stay inside the cells' li1 pins, which belong to the base layers
source tools/eco_route.tcl
detailed_route -output_drc $out/drc.rpt -droute_end_iter $route_iterations -verbose 1 \
    -via_in_pin_bottom_layer li1 -via_in_pin_top_layer li1 {*}$eco_route_options

# Cells must be exactly those of revision A
set revision_b [placement_table]
set changed {}
dict for {name entry} $revision_a {
    if {![dict exists $revision_b $name]} {
        lappend changed "$name removed"
    } elseif {[dict get $revision_b $name] ne $entry} {
        lappend changed "$name from $entry to [dict get $revision_b $name]"
    }
}
dict for {name entry} $revision_b {
    if {![dict exists $revision_a $name]} {
        lappend changed "$name added"
    }
}

# Router violations, unrouted nets and antennas
set violations 0
if {[file exists $out/drc.rpt]} {
    set report [open $out/drc.rpt]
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
set antennas [check_antennas]
if {$antennas eq ""} {
    set antennas 0
}

puts "ECO revision B"
puts "  change a: $gates_a gates, $tied pins tied"
puts "  change b: $gates_b gates"
puts "  nets routed again: [dict size $touched]"
puts "  cells added, removed, moved or changed: [llength $changed]"
puts "  router violations: $violations"
puts "  unrouted nets: [llength $unrouted]"
puts "  antenna violations: $antennas"
set nets_file [open $out/nets.txt w]
puts $nets_file [join [lsort [dict keys $touched]] \n]
close $nets_file
if {[llength $changed] > 0} {
    error "the ECO changed cells: [join [lrange $changed 0 9] {; }]"
}
if {$violations > 0 || [llength $unrouted] > 0 || $antennas > 0} {
    error "routing is not clean"
}

write_db $out/wse_top.odb
write_def $out/wse_top.def
write_verilog -remove_cells [concat $tap_master $decap_cells $fill_cells] $out/wse_top.v
write_verilog -include_pwr_gnd -remove_cells [concat $tap_master $decap_cells $fill_cells] $out/wse_top.pwr.v

# Sign-off's extraction rules at each corner; wse_top.spef holds the slow corner's
foreach {corner rules} [list \
    slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre] {
    extract_parasitics -ext_model_file $rules
    write_spef [expr {$corner eq "slow" ? "$out/wse_top.spef" : "$out/wse_top.$corner.spef"}]
}
read_spef -corner slow $out/wse_top.spef
read_spef -corner fast $out/wse_top.fast.spef
puts "Routed timing"
foreach corner {slow fast} {
    set setup [find_timing_paths -path_delay max -corner $corner -sort_by_slack]
    set hold [find_timing_paths -path_delay min -corner $corner -sort_by_slack]
    puts [format "  %s: worst setup %.3f ns, worst hold %.3f ns" $corner \
        [get_property [lindex $setup 0] slack] [get_property [lindex $hold 0] slack]]
}

source flow/eco_electrical.tcl
