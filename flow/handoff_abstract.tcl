# Hand-off abstract and netlists of wse_top

source flow/settings.tcl
set_thread_count $::env(HANDOFF_THREADS)

set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_DB)

# Netlists
write_verilog -remove_cells [concat $tap_master $decap_cells $fill_cells] $out/wse_top.v
write_verilog -include_pwr_gnd $out/wse_top.pg.v

# Abstract
# Every layer up to met4 is blocked over the whole die, which covers the
# SRAMs and the signal wiring. The abstract also blocks met5 over the die,
# so that obstruction is taken out: the block has nothing on met5 but its
# supply straps, which are its VDD and VSS pins, and the SoC straps must
# lie on them.
set lef $out/wse_top.lef
write_abstract_lef -bloat_occupied_layers $lef

set stream [open $lef]
set lines [split [read $stream] \n]
close $stream
set kept {}
set section ""
set layer ""
set dropped 0
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        OBS { set section obs }
        END { set section "" }
        LAYER {
            if {$section eq "obs"} {
                set layer [lindex $words 1]
            }
        }
    }
    if {$section eq "obs" && $layer eq "met5" && [lindex $words 0] in {LAYER RECT}} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {$dropped == 0} {
    error "the abstract has no met5 obstruction to take out; check the abstract options"
}
set stream [open $lef w]
puts -nonewline $stream [join $kept \n]
close $stream

# SRAM outlines and met5 straps, for the abstract check
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stream [open $::env(HANDOFF_WORK)/layout.txt w]
puts $stream [format "die %.3f %.3f" [expr {[[$block getDieArea] dx] / double($dbu)}] \
    [expr {[[$block getDieArea] dy] / double($dbu)}]]
foreach name {VDD VSS} {
    set straps 0
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "met5"} {
                incr straps
            }
        }
    }
    puts $stream "straps $name $straps"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $stream [format "macro %s %.3f %.3f %.3f %.3f" [$inst getName] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
close $stream
