# Read-back of the hand-off LEF abstract against the netlist ports and the layout

source flow/settings.tcl

set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)

read_lef $tech_lef
read_lef $out/wse_top.lef
set master [[ord::get_db] findMaster wse_top]
if {$master eq "NULL"} {
    error "the abstract has no macro wse_top"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Layout figures written with the abstract
set macros {}
set stream [open $work/layout.txt]
while {[gets $stream line] >= 0} {
    switch -- [lindex $line 0] {
        die { lassign [lrange $line 1 end] die_width die_height }
        straps { dict set straps [lindex $line 1] [lindex $line 2] }
        macro { lappend macros [lrange $line 1 end] }
    }
}
close $stream
if {[llength $macros] != 9} {
    error "[llength $macros] SRAMs in the layout figures, expected 9"
}

# Outline
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    error "the abstract is $width x $height um, the die $die_width x $die_height um"
}

# Signal pins against the netlist ports
set ports {}
set stream [open $out/wse_top.v]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(wire|sky130_)} $line]} {
        break
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name]} {
        if {$msb eq ""} {
            dict set ports $name $direction
        } else {
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
    }
}
close $stream

set signal_pins 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
        continue
    }
    if {![dict exists $ports $name]} {
        error "the abstract has a pin $name that the netlist lacks"
    }
    set direction [string tolower [$mterm getIoType]]
    if {$direction ne [dict get $ports $name]} {
        error "$name is $direction in the abstract and [dict get $ports $name] in the netlist"
    }
    if {[llength [$mterm getMPins]] == 0} {
        error "pin $name has no shape"
    }
    incr signal_pins
}
if {$signal_pins != [dict size $ports]} {
    error "the abstract has $signal_pins signal pins and the netlist [dict size $ports] port bits"
}

# Supply pins: the met5 straps of the grid
foreach {name type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
        error "the abstract has no $type pin $name"
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "met5"} {
                error "$name has a shape on [[$box getTechLayer] getName]"
            }
            incr shapes
        }
    }
    if {$shapes != [dict get $straps $name]} {
        error "$name has $shapes shapes in the abstract and [dict get $straps $name] met5 straps in the layout"
    }
}

# Obstructions over every SRAM on met1 to met4, none on met5
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[dict exists $obstructions met5]} {
    error "the abstract blocks met5, where the SoC straps must land"
}
foreach layer {met1 met2 met3 met4} {
    if {![dict exists $obstructions $layer]} {
        error "the abstract has no obstruction on $layer"
    }
    foreach macro $macros {
        lassign $macro name x0 y0 x1 y1
        set covered 0
        foreach rect [dict get $obstructions $layer] {
            lassign $rect left bottom right top
            if {$left <= round($x0 * $dbu) && $bottom <= round($y0 * $dbu) &&
                $right >= round($x1 * $dbu) && $top >= round($y1 * $dbu)} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            error "$name is not covered by an obstruction on $layer"
        }
    }
}

puts [format "Abstract: %.1f x %.1f um, %d signal pins, VDD %d and VSS %d met5 straps, 9 SRAMs covered on met1 to met4" \
    $width $height $signal_pins [dict get $straps VDD] [dict get $straps VSS]]
