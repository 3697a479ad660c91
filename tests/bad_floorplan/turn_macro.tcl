# Copy of a placed DEF with the first north SRAM turned to FS, which the
# floorplan check must fail
# usage: tclsh turn_macro.tcl PLACED.def TURNED.def

lassign $argv source target
set in [open $source]
set out [open $target w]
set turned 0
while {[gets $in line] >= 0} {
    if {!$turned && [regexp {^(\s*- \S+ sky130_sram_\S+ .*\) )N( ;.*)$} $line - head tail]} {
        set line "${head}FS$tail"
        set turned 1
    }
    puts $out $line
}
close $in
close $out
if {!$turned} {
    puts stderr "no north SRAM in $source"
    exit 1
}
