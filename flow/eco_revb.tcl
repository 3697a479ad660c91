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

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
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
    held_wdata1 u_registers.held_wdata[1] Q
    select_irq_enable u_registers.select_irq_enable Q
    select_status u_registers.select_status Q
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

# The register file's reset reaches status_framing through one branch of a
# buffer tree, and a patch load on that branch slowed its recovery paths and
# left its RESET_B pins over the slew limit (build 36 of run 19). The reset
# is therefore taken from the tree's root, so that every branch is a tap.
set net [dict get $signal reset_n]
while {[set driver [driver_iterm $net]] ne "" &&
       [regexp {__(buf|clkbuf)_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
    set net [pin_net [$driver getInst] A]
}
dict set signal reset_n $net

# Two terms already exist as nets of revision A, and taking them saves the
# gates and the crossings that rebuilt them: access_write (request_seen,
# acknowledge and held_write) and ~(access & select_any & ~held_write), which
# read_error's logic forms. They are found by their function over those
# registers' outputs, wherever synthesis and repair put them, and every net
# that has the function is a tap. The equivalence run proves the patch.
proc cell_functions {} {
    set functions [dict create]
    foreach lib $::slow_libs {
        set file [open $lib]
        set cell ""
        set pin ""
        while {[gets $file line] >= 0} {
            if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line - cell]} {
                set pin ""
            } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line - pin]} {
            } elseif {$pin ne "" && [regexp {^\s*function\s*:\s*"([^"]+)"} $line - function]} {
                regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $function {$value(\1)} function
                dict set functions $cell $pin [string map {& && | ||} $function]
            }
        }
        close $file
    }
    return $functions
}
set functions [cell_functions]

# Truth table of a net over the leaf nets, one bit for each assignment, or
# an empty list where it depends on anything else within the depth
proc net_table {net leaves depth} {
    set key [list $net $depth]
    if {[dict exists $::tables $key]} {
        return [dict get $::tables $key]
    }
    set rows [expr {1 << [llength $leaves]}]
    set leaf [lsearch -exact $leaves $net]
    set table {}
    if {$leaf >= 0} {
        for {set row 0} {$row < $rows} {incr row} {
            lappend table [expr {($row >> $leaf) & 1}]
        }
    } elseif {$depth > 0} {
        set driver [driver_iterm $net]
        if {$driver ne ""} {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            set pin [[$driver getMTerm] getName]
            if {![[$inst getMaster] isSequential] && [dict exists $::functions $master $pin]} {
                set inputs [dict create]
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set input [$iterm getNet]
                    set input_table [expr {$input eq "NULL" ? {} : [net_table $input $leaves [expr {$depth - 1}]]}]
                    if {$input_table eq {}} {
                        set inputs {}
                        break
                    }
                    dict set inputs [[$iterm getMTerm] getName] $input_table
                }
                if {[dict size $inputs] > 0} {
                    set function [dict get $::functions $master $pin]
                    for {set row 0} {$row < $rows} {incr row} {
                        dict for {name input_table} $inputs {
                            set value($name) [lindex $input_table $row]
                        }
                        lappend table [expr {[expr $function] ? 1 : 0}]
                    }
                }
            }
        }
    }
    dict set ::tables $key $table
    return $table
}

# Every net within the depth below the leaves whose table is the target's
proc nets_of_function {leaves target depth} {
    set ::tables [dict create]
    set found {}
    set seen [dict create]
    set level $leaves
    for {set step 0} {$step <= $depth && [llength $level] > 0} {incr step} {
        set next {}
        foreach net $level {
            if {[dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            if {[net_table $net $leaves $depth] eq $target && [lsearch -exact $leaves $net] < 0} {
                lappend found $net
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
                    foreach out [[$iterm getInst] getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set level $next
    }
    return $found
}

foreach {key names expression} {
    write {request_seen acknowledge held_write}
    {$request_seen && !$acknowledge && $held_write}
    read_open_n {request_seen acknowledge select_any held_write}
    {!($request_seen && !$acknowledge && $select_any && !$held_write)}
} {
    set leaves [lmap name $names {pin_net [register u_registers.$name] Q}]
    set target {}
    for {set row 0} {$row < (1 << [llength $names])} {incr row} {
        set index 0
        foreach name $names {
            set $name [expr {($row >> $index) & 1}]
            incr index
        }
        lappend target [expr {[expr $expression] ? 1 : 0}]
    }
    set nets [nets_of_function $leaves $target 6]
    if {[llength $nets] == 0} {
        error "no net of the function of $key in the layout"
    }
    puts "ECO change b: $key taken from [join [lmap net $nets {plain_name $net}] {, }]"
    dict set signal $key $nets
}

# no_marker_event leaves the dispatcher at the west end, 1.7 mm from the
# register file. Where revision A already carries its complement east behind
# an inverter, the patch starts from that copy, and the inverter it saves
# buys a second pair of repeaters. On build 35 of run 19 the dispatcher's
# inv_6 takes the complement 0.8 mm east, and three spare inverters from the
# flop itself left the chain at up to 1.32 ns of slew.
set complements {}
set level [list [list [dict get $signal no_marker_event] 0]]
for {set depth 0} {$depth < 4 && [llength $level] > 0} {incr depth} {
    set next {}
    foreach entry $level {
        lassign $entry net inverted
        if {$inverted} {
            lappend complements $net
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {__(buf|clkbuf)_[0-9]+$} $master]} {
                lappend next [list [[output_iterm [$iterm getInst]] getNet] $inverted]
            } elseif {[regexp {__(inv|clkinv|bufinv)_[0-9]+$} $master]} {
                lappend next [list [[output_iterm [$iterm getInst]] getNet] [expr {!$inverted}]]
            }
        }
    }
    set level $next
}
if {[llength $complements] > 0} {
    dict set signal no_marker_event_n $complements
    puts "ECO change b: the complement of no_marker_event taken from [join [lmap net $complements {plain_name $net}] {, }]"
    set event_chain {
    event_1 inv_2 {A no_marker_event_n}
    repeat_1 inv_2 {A event_1}
    repeat_2 inv_2 {A repeat_1}
    event_n inv_2 {A repeat_2}
    }
} else {
    set event_chain {
    event_1 inv_2 {A no_marker_event}
    event_2 inv_2 {A event_1}
    event_n inv_2 {A event_2}
    }
}

# Each line: name, spare kind, then pin and signal pairs. The two flops are
# listed by their RTL names. A mux whose select and second input share a net
# makes an OR, and one whose first input is tied low an AND.
# The search below places every gate. read_bit_n and read_bit_far, and
# ours_blocked, can carry the read-back across to read_data[1] where the
# flops stand away from it. The a21oi takes the complement of
# no_marker_event from the end of the chain above.
set status_patch "
    status_no_marker sdfxtp_1 {D status_next}
    irq_enable_no_marker sdfxtp_1 {D enable_next}
    $event_chain"
append status_patch {
    reset inv_2 {A reset_n}
    write_one mux2_2 {A0 tie A1 held_wdata1 S write}
    status_keep nand2_2 {A select_status B write_one}
    status_kept_n nand2_2 {A status_no_marker B status_keep}
    status_next a21oi_2 {A1 status_kept_n A2 event_n B1 reset}
    enable_written mux2_2 {A0 irq_enable_no_marker A1 held_wdata1 S write}
    enable_hold mux2_2 {A0 irq_enable_no_marker A1 enable_written S select_irq_enable}
    enable_next mux2_2 {A0 tie A1 enable_hold S reset_n}
    irq_both mux2_2 {A0 tie A1 irq_enable_no_marker S status_no_marker}
    irq_next mux2_2 {A0 irq_old A1 irq_both S irq_both}
    read_bit mux2_2 {A0 irq_enable_no_marker A1 status_no_marker S select_status}
    read_bit_n inv_2 {A read_bit}
    read_bit_far inv_2 {A read_bit_n}
    ours_n nor2_2 {A select_status B select_irq_enable}
    later_counts nor2_2 {A select_tiles_out B select_framing_errors}
    later_busy nor2_2 {A select_no_marker_tiles B select_engine_busy}
    later_south nand2_2 {A later_counts B later_busy}
    ours_open nor2_2 {A ours_n B later_south}
    ours_blocked inv_2 {A ours_open}
    later_cycles nor2_2 {A select_cycles_last B select_cycles_max}
    read_tiles nor2_2 {A select_tiles_in B read_open_n}
    read_gap_n nand2_2 {A later_cycles B read_tiles}
    read_enable nor2_2 {A read_gap_n B ours_blocked}
    read_next mux2_2 {A0 read_old A1 read_bit_far S read_enable}
}
set status_loads {
    u_registers.irq_request D irq_next
    u_registers.read_data[1] D read_next
}
set gate_cell [dict create]
foreach {name cell pins} $status_patch {
    dict set gate_cell $name $cell
}

# Electrical model of a patch net
# Slew at ss is taken as the driver's resistance times the net's capacitance,
# with the wire per micron and pin load below, fitted to the extracted patch
# nets of revision B on the 3,351 um die. A net is aimed under
# slew_target, which leaves room for the input slew and the wire's own RC.
set wire_cap 0.00027
set pin_cap 0.005
set length_factor 1.15
set slew_target 0.8

proc drive_weight {iterm} {
    set master [[$iterm getInst] getMaster]
    set resistance 0.0
    foreach port [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] {
        set resistance [expr {max($resistance, [get_property $port drive_resistance])}]
    }
    if {$resistance <= 0.0} {
        error "no drive resistance for [$master getName]/[[$iterm getMTerm] getName]"
    }
    return $resistance
}

proc spot {inst} {
    if {![dict exists $::spots $inst]} {
        lassign [centre $inst] x y
        dict set ::spots $inst [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    }
    return [dict get $::spots $inst]
}
set spots [dict create]

# A net that stands before the patch: its driver's resistance, routed
# length, pin count and the box of its pins
proc net_before {net} {
    set iterm [driver_iterm $net]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($::dbu)}]
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
        lassign [spot [$pin getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [drive_weight $iterm] $length [expr {[llength $xs] - 1}] \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Macro rows, and the gaps through which a wire crosses each
set macro_rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set row [expr {[$box yMax] <= $south_top_edge * $dbu + $dbu ? "south" : "north"}]
        dict lappend macro_rows $row [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
set row_gaps {}
dict for {row boxes} $macro_rows {
    set boxes [lsort -real -index 0 $boxes]
    set gaps {}
    set x -1e9
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 > $x} {
            lappend gaps [list $x $x0]
        }
        set x [expr {max($x, $x1)}]
    }
    lappend gaps [list $x 1e9]
    set row_y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set row_y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    lappend row_gaps [list $row_y0 $row_y1 $gaps]
}

# Wire of a box of pins: its half-perimeter, and the way to the nearest gap
# and back where the pins lie on both sides of a macro row
proc box_wire {x0 y0 x1 y1} {
    set length [expr {$x1 - $x0 + $y1 - $y0}]
    foreach row $::row_gaps {
        lassign $row row_y0 row_y1 gaps
        if {$y0 >= $row_y0 || $y1 <= $row_y1} {
            continue
        }
        set detour 1e9
        foreach gap $gaps {
            lassign $gap g0 g1
            set detour [expr {min($detour, max(0.0, $g0 - $x1, $x0 - $g1))}]
        }
        set length [expr {$length + 2.0 * $detour}]
    }
    return $length
}

# Estimated slew of one patch net, driven from a given net before the patch
proc net_slew {before points} {
    lassign $before resistance length pins x0 y0 x1 y1
    set old_wire [box_wire $x0 $y0 $x1 $y1]
    foreach point $points {
        lassign $point x y
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
    }
    set wire [expr {$length + $::length_factor * ([box_wire $x0 $y0 $x1 $y1] - $old_wire)}]
    return [expr {$resistance * ($::wire_cap * $wire + $::pin_cap * ($pins + [llength $points]))}]
}

# Nets of the patch: the loads of each signal and patch output
set net_loads [dict create]
foreach {name cell pins} $status_patch {
    foreach {pin key} $pins {
        if {$key ne "tie"} {
            dict lappend net_loads $key $name
        }
    }
}
foreach {target pin key} $status_loads {
    dict lappend net_loads $key [register $target]
}
dict for {name cell} $gate_cell {
    if {![dict exists $net_loads $name]} {
        error "patch output $name drives nothing"
    }
}

# A fixed signal can be taken from its net or from a copy of it behind
# buffers or pairs of inverters, down to the sixth cell, whichever gives the
# patch net the lowest slew
set taps [dict create]
dict for {key loads} $net_loads {
    if {[dict exists $gate_cell $key]} {
        continue
    }
    set level [lmap net [dict get $signal $key] {list $net 0}]
    set tapped [dict create]
    for {set depth 0} {$depth < 6 && [llength $level] > 0} {incr depth} {
        set next {}
        foreach entry $level {
            lassign $entry net inverted
            if {[driver_iterm $net] eq ""} {
                error "no driver on the patch input $key"
            }
            if {!$inverted && ![dict exists $tapped $net]} {
                dict set tapped $net 1
                dict lappend taps $key [list $net [net_before $net]]
            }
            foreach iterm [$net getITerms] {
                set master [[[$iterm getInst] getMaster] getName]
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[regexp {__(buf|clkbuf)_[0-9]+$} $master]} {
                    lappend next [list [[output_iterm [$iterm getInst]] getNet] $inverted]
                } elseif {[regexp {__(inv|clkinv|bufinv)_[0-9]+$} $master]} {
                    lappend next [list [[output_iterm [$iterm getInst]] getNet] [expr {!$inverted}]]
                }
            }
        }
        set level $next
    }
}

# Candidate spares: every free one of the kind within reach of the patch's
# fixed pins, and for the flops only those on a plain clk leaf below the
# middle band. The band's routes are the most crowded of the die: on build
# 36 of run 19 the search put both flops at its centre line, and the routes
# of irq_enable_no_marker there left six pins over the slew limit.
set xs {}
set ys {}
dict for {key candidates} $taps {
    foreach candidate $candidates {
        lassign [lindex $candidate 1] - - - x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
}
set reach_x0 [expr {[tcl::mathfunc::min {*}$xs] - $spare_reach}]
set reach_y0 [expr {[tcl::mathfunc::min {*}$ys] - $spare_reach}]
set reach_x1 [expr {[tcl::mathfunc::max {*}$xs] + $spare_reach}]
set reach_y1 [expr {[tcl::mathfunc::max {*}$ys] + $spare_reach}]
set pool [dict create]
foreach cell [lsort -unique [dict values $gate_cell]] {
    set candidates {}
    foreach inst [dict get $spares $cell] {
        lassign [spot $inst] x y
        if {$x < $reach_x0 || $x > $reach_x1 || $y < $reach_y0 || $y > $reach_y1} {
            continue
        }
        if {$cell eq "sdfxtp_1" && (![on_plain_clock $inst clk] || $y > $south_top_edge)} {
            continue
        }
        lappend candidates $inst
    }
    dict set pool $cell $candidates
}

# Output net of a spare before the patch; a spare flop drives its scan chain
proc spare_before {inst} {
    if {![dict exists $::spare_nets $inst]} {
        set iterm [output_iterm $inst]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lassign [spot $inst] x y
            dict set ::spare_nets $inst [list [drive_weight $iterm] 0.0 0 $x $y $x $y]
        } else {
            dict set ::spare_nets $inst [net_before $net]
        }
    }
    return [dict get $::spare_nets $inst]
}
set spare_nets [dict create]

# Cost of a patch net: squared slew, and a steep price above the target
proc net_cost {key assign} {
    set points {}
    foreach load [dict get $::net_loads $key] {
        lappend points [spot [expr {[dict exists $assign $load] ? [dict get $assign $load] : $load}]]
    }
    if {[dict exists $assign $key]} {
        set slew [net_slew [spare_before [dict get $assign $key]] $points]
    } else {
        set slew 1e9
        foreach candidate [dict get $::taps $key] {
            set slew [expr {min($slew, [net_slew [lindex $candidate 1] $points])}]
        }
    }
    return [expr {$slew * $slew + 100.0 * max(0.0, $slew - $::slew_target) ** 2}]
}

set gate_nets [dict create]
dict for {key loads} $net_loads {
    foreach load $loads {
        if {[dict exists $gate_cell $load]} {
            dict lappend gate_nets $load $key
        }
    }
    if {[dict exists $gate_cell $key]} {
        dict lappend gate_nets $key $key
    }
}

proc patch_cost {assign} {
    set cost 0.0
    foreach key [dict keys $::net_loads] {
        set cost [expr {$cost + [net_cost $key $assign]}]
    }
    return $cost
}

# Start from the spares nearest the read-back register
lassign [spot [register u_registers.read_data[1]]] centre_x centre_y
set assign [dict create]
set taken [dict create]
dict for {name cell} $gate_cell {
    set ranked {}
    foreach inst [dict get $pool $cell] {
        if {![dict exists $taken $inst]} {
            lassign [spot $inst] x y
            lappend ranked [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $inst]
        }
    }
    if {[llength $ranked] == 0} {
        error "no free spare $cell left"
    }
    set inst [lindex [lsort -real -index 0 $ranked] 0 1]
    dict set assign $name $inst
    dict set taken $inst $name
}

# Spreading before the annealing, which cannot move a chain of gates as a
# whole: each gate in turn goes to the free spare nearest the centre of the
# pins it connects, each pin weighted by its net driver's resistance. A fixed
# signal counts at the point of its wire box nearest the gate.
proc pull_centre {name assign} {
    lassign [spot [dict get $assign $name]] gate_x gate_y
    set sum_x 0.0
    set sum_y 0.0
    set sum_weight 0.0
    foreach key [dict get $::gate_nets $name] {
        set points {}
        if {[dict exists $::gate_cell $key]} {
            set weight [lindex [spare_before [dict get $assign $key]] 0]
            if {$key ne $name} {
                lappend points [spot [dict get $assign $key]]
            }
        } else {
            set best 1e18
            foreach candidate [dict get $::taps $key] {
                lassign [lindex $candidate 1] resistance - - x0 y0 x1 y1
                set x [expr {min(max($gate_x, $x0), $x1)}]
                set y [expr {min(max($gate_y, $y0), $y1)}]
                set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
                if {$distance < $best} {
                    set best $distance
                    set weight $resistance
                    set point [list $x $y]
                }
            }
            lappend points $point
        }
        foreach load [dict get $::net_loads $key] {
            if {$load eq $name} {
                continue
            }
            lappend points [spot [expr {[dict exists $assign $load] ? [dict get $assign $load] : $load}]]
        }
        foreach point $points {
            lassign $point x y
            set sum_x [expr {$sum_x + $weight * $x}]
            set sum_y [expr {$sum_y + $weight * $y}]
            set sum_weight [expr {$sum_weight + $weight}]
        }
    }
    return [list [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]]
}

proc spread {assign rounds fixed} {
    set taken [dict create]
    dict for {name inst} $assign {
        dict set taken $inst $name
    }
    for {set round 0} {$round < $rounds} {incr round} {
        dict for {name cell} $::gate_cell {
            if {$name in $fixed} {
                continue
            }
            lassign [pull_centre $name $assign] centre_x centre_y
            set best ""
            set best_distance 1e18
            foreach inst [dict get $::pool $cell] {
                if {[dict exists $taken $inst] && [dict get $taken $inst] ne $name} {
                    continue
                }
                lassign [spot $inst] x y
                set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                if {$distance < $best_distance} {
                    set best $inst
                    set best_distance $distance
                }
            }
            dict unset taken [dict get $assign $name]
            dict set assign $name $best
            dict set taken $best $name
        }
    }
    return $assign
}

# The flops settle wherever they start, since every gate they feed follows
# them. Each spare flop of the pool is therefore tried for the first flop,
# with the second on the nearest other one, the other gates spread around
# them, and the cheapest goes on to the annealing.
set flop_names {}
dict for {name cell} $gate_cell {
    if {$cell eq "sdfxtp_1"} {
        lappend flop_names $name
    }
}
set flops [dict get $pool sdfxtp_1]
set seeds [list $assign]
foreach first $flops {
    lassign [spot $first] first_x first_y
    set ranked {}
    foreach other $flops {
        if {$other ne $first} {
            lassign [spot $other] x y
            lappend ranked [list [expr {abs($x - $first_x) + abs($y - $first_y)}] $other]
        }
    }
    set seed $assign
    dict set seed [lindex $flop_names 0] $first
    dict set seed [lindex $flop_names 1] [lindex [lsort -real -index 0 $ranked] 0 1]
    lappend seeds $seed
}
set spread_starts {}
foreach seed $seeds {
    set trial [spread $seed 10 $flop_names]
    lappend spread_starts [list [patch_cost $trial] $trial]
}
set spread_starts [lsort -real -index 0 $spread_starts]
puts [format "ECO change b: %d starts spread, %d spare flops in the pool" [llength $seeds] [llength $flops]]

# Then move or swap gates among the candidates while the cost falls. Cost
# change of a move of one gate to a spare, swapping with the gate that holds it
proc move_delta {assign name inst} {
    set current [dict get $assign $name]
    set other [expr {[dict exists $::taken $inst] ? [dict get $::taken $inst] : ""}]
    set keys [dict get $::gate_nets $name]
    if {$other ne ""} {
        lappend keys {*}[dict get $::gate_nets $other]
    }
    set trial $assign
    dict set trial $name $inst
    if {$other ne ""} {
        dict set trial $other $current
    }
    set delta 0.0
    foreach key [lsort -unique $keys] {
        set delta [expr {$delta + [net_cost $key $trial] - [net_cost $key $assign]}]
    }
    return [list $delta $trial $other]
}

proc take_move {name inst other} {
    set current [dict get $::assign $name]
    dict unset ::taken $current
    dict set ::taken $inst $name
    if {$other ne ""} {
        dict set ::taken $current $other
    }
}

# Annealing first, since a chain of repeaters only moves as a whole; the
# seed is fixed so that the stage gives the same layout every run. The
# cheapest start after spreading need not anneal to the cheapest patch: on
# build 36 of run 19 it kept irq_enable_no_marker at 1.29 ns, so the four
# cheapest starts are annealed and the cheapest result is kept.
set names [dict keys $gate_cell]
set moves 60000
set annealed {}
foreach start [lrange $spread_starts 0 3] {
    expr {srand(1)}
    set assign [spread [lindex $start 1] 20 $flop_names]
    set taken [dict create]
    dict for {name inst} $assign {
        dict set taken $inst $name
    }
    set cost [patch_cost $assign]
    set start_cost $cost
    for {set move 0} {$move < $moves} {incr move} {
        set temperature [expr {50.0 * (1.0 - double($move) / $moves) ** 3}]
        set name [lindex $names [expr {int(rand() * [llength $names])}]]
        set candidates [dict get $pool [dict get $gate_cell $name]]
        set inst [lindex $candidates [expr {int(rand() * [llength $candidates])}]]
        if {$inst eq [dict get $assign $name]} {
            continue
        }
        lassign [move_delta $assign $name $inst] delta trial other
        if {$delta < 0 || rand() < exp(-$delta / max($temperature, 1e-9))} {
            take_move $name $inst $other
            set assign $trial
            set cost [expr {$cost + $delta}]
        }
    }

    for {set pass 0} {$pass < 40} {incr pass} {
        set improved 0
        dict for {name cell} $gate_cell {
            foreach inst [dict get $pool $cell] {
                if {$inst eq [dict get $assign $name]} {
                    continue
                }
                lassign [move_delta $assign $name $inst] delta trial other
                if {$delta < -1e-4 * $cost} {
                    take_move $name $inst $other
                    set assign $trial
                    set cost [expr {$cost + $delta}]
                    set improved 1
                }
            }
        }
        if {!$improved} {
            break
        }
    }
    set cost [patch_cost $assign]
    puts [format "ECO change b: slew cost %.3g from %.3g after spreading, %d moves and %d passes" \
        $cost $start_cost $moves [expr {$pass + 1}]]
    lappend annealed [list $cost $assign]
}
set assign [lindex [lsort -real -index 0 $annealed] 0 1]
set cost [patch_cost $assign]
set taken [dict create]
dict for {name inst} $assign {
    dict set taken $inst $name
}
puts [format "ECO change b: slew cost %.3g kept of %d annealed starts" $cost [llength $annealed]]

# Taps, and the estimate for every patch net
dict for {key loads} $net_loads {
    set points {}
    foreach load $loads {
        lappend points [spot [expr {[dict exists $assign $load] ? [dict get $assign $load] : $load}]]
    }
    if {[dict exists $assign $key]} {
        set slew [net_slew [spare_before [dict get $assign $key]] $points]
    } else {
        set slew 1e9
        foreach candidate [dict get $taps $key] {
            lassign $candidate net before
            set candidate_slew [net_slew $before $points]
            if {$candidate_slew < $slew} {
                set slew $candidate_slew
                dict set signal $key $net
            }
        }
        if {[dict get $signal $key] ne [lindex [dict get $taps $key] 0 0]} {
            puts "ECO change b: $key taken from [[dict get $signal $key] getName]"
        }
    }
    puts [format "ECO change b: net %s estimated at %.2f ns" $key $slew]
}

# Wiring: every patch output first, then the inputs
set gates_b 0
set patch_cells {}
set flop_of [dict create]
foreach {name cell pins} $status_patch {
    set inst [dict get $assign $name]
    dict set spares $cell [lsearch -all -inline -not -exact [dict get $spares $cell] $inst]
    if {$cell eq "sdfxtp_1"} {
        dict set flop_of $name $inst
        dict set signal $name [pin_net $inst Q]
    } else {
        set net [odb::dbNet_create $block revb_$name]
        $inst setDoNotTouch 0
        [output_iterm $inst] connect $net
        $inst setDoNotTouch 1
        dict set touched [$net getName] $net
        dict set signal $name $net
    }
    lappend patch_cells $inst
    incr gates_b
}
foreach {name cell pins} $status_patch {
    set inst [dict get $assign $name]
    set tie [$block findNet [regsub {_[a-z0-9]+_[0-9]+_[0-9]+$} [$inst getName] {}]_tie_lo]
    foreach {pin key} $pins {
        set net [expr {$key eq "tie" ? $tie : [dict get $signal $key]}]
        move_pin [$inst findITerm $pin] $net
    }
}
foreach {target pin key} $status_loads {
    move_pin [[register $target] findITerm $pin] [dict get $signal $key]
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

# Both modes on OpenRCX's extraction at each corner; wse_top.spef holds the
# slow corner's
source flow/modes.tcl
source flow/extraction.tcl
extract_corners $out [dict create slow $out/wse_top.spef fast $out/wse_top.fast.spef]
add_shift_mode
read_mode_parasitics $out/wse_top.spef $out/wse_top.fast.spef
print_mode_slacks "Routed timing" [mode_slacks]

source flow/eco_electrical.tcl
