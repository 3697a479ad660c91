# Scan chains by location, sourced by place.tcl after the spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Scan flops with their domain, place and shift pins
set chain_flops [dict create clk {} pclk {}]
set flop_domain [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $chain_flops $root]} {
        error "[$inst getName] is clocked from '$root', not clk or pclk"
    }
    dict lappend chain_flops $root [concat [list $inst] [inst_centre $inst]]
    dict set flop_domain [$inst getName] $root
}

# A flop whose D comes from the other domain, a port or a constant while it
# sits in a synchronizer is a first stage, and no chain may end on it
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    set from_flop_of ""
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
                set driver [$iterm getInst]
                if {[dict exists $::flop_domain [$driver getName]]} {
                    set from_flop_of [dict get $::flop_domain [$driver getName]]
                }
            }
        }
    }
    if {$from_flop_of ne "" && $from_flop_of ne $domain} {
        return 1
    }
    if {[string match -nocase *sync* [$inst getName]] && $from_flop_of ne $domain} {
        return 1
    }
    return 0
}

# Serpentine over horizontal strips, so that a chain sweeps its stretch of
# the die strip by strip instead of jumping across the macro rows
proc serpentine {flops strip} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {int($y / $strip)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Chain 0 holds the pclk flops; the clk flops are cut into equal stretches
# along the die, west to east
set chains [list [serpentine [dict get $chain_flops pclk] $scan_strip]]
set core_chains [expr {$scan_chains - 1}]
set clk_flops [lsort -real -index 1 [dict get $chain_flops clk]]
set total [llength $clk_flops]
for {set k 0} {$k < $core_chains} {incr k} {
    set first [expr {$k * $total / $core_chains}]
    set last [expr {($k + 1) * $total / $core_chains - 1}]
    lappend chains [serpentine [lrange $clk_flops $first $last] $scan_strip]
}

# Move a first stage off the end of each chain
set moved 0
for {set k 0} {$k < $scan_chains} {incr k} {
    set chain [lindex $chains $k]
    set domain [expr {$k == 0 ? "pclk" : "clk"}]
    set end [expr {[llength $chain] - 1}]
    while {$end > 0 && [first_stage [lindex $chain $end 0] $domain]} {
        incr end -1
    }
    if {$end < [llength $chain] - 1} {
        set safe [lindex $chain $end]
        set chain [lreplace $chain $end $end]
        lappend chain $safe
        lset chains $k $chain
        incr moved
    }
}

# Stitch: scan_in to the first shift input, each Q to the next, the last Q
# to scan_out through a buffer
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set tie_net [$block findNet scan_tie_lo]
puts "Scan chains"
for {set k 0} {$k < $scan_chains} {incr k} {
    set chain [lindex $chains $k]
    set in_port [$block findBTerm "scan_in\[$k\]"]
    set out_port [$block findBTerm "scan_out\[$k\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "no scan_in or scan_out port for chain $k"
    }
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$k\]"]
        $in_port connect $in_net
    }
    set previous $in_net
    set length 0.0
    set last_x ""
    foreach flop $chain {
        lassign $flop inst x y
        set shift_in [$inst findITerm SCD]
        $shift_in disconnect
        $shift_in connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${k}_[$inst getName]_q"]
            $q connect $previous
        }
        if {$last_x ne ""} {
            set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
        }
        set last_x $x
        set last_y $y
    }

    # The port net loses its tie driver and takes the buffer
    set out_net [$out_port getNet]
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "scan_out\[$k\]"]
        $out_port connect $out_net
    }
    foreach iterm [$out_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[[$driver getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
            set used 0
            foreach other [$driver getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $driver
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    $buffer setLocation [expr {round($last_x * $dbu)}] [expr {round($last_y * $dbu)}]
    $buffer setPlacementStatus PLACED

    set last_inst [lindex $chain end 0]
    puts [format "  chain %d (%s): %5d flops, %.0f um between flops, ends on %s" $k \
        [expr {$k == 0 ? "pclk" : "clk"}] [llength $chain] $length [$last_inst getName]]
}
global_connect

# The shift inputs are all on chains now
if {[llength [$tie_net getITerms]] > 1} {
    error "[expr {[llength [$tie_net getITerms]] - 1}] shift inputs are still tied low"
}
odb::dbInst_destroy [$block findInst scan_tie_lo]
odb::dbNet_destroy $tie_net
if {$moved > 0} {
    puts "  $moved chains had a synchronizer first stage moved off their end"
}
