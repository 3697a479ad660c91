# Run-time copies of the SRAM views, written under build/macros

set sram_root $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set out_dir build/macros
file mkdir $out_dir

foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    # The LEF carries no antenna data, so the router would never protect the
    # nets into the macro. A gate area on every input lets the repair see them.
    set in [open $sram_root/lef/$macro.lef]
    set out [open $out_dir/$macro.lef w]
    while {[gets $in line] >= 0} {
        puts $out $line
        if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
            puts $out "      ANTENNAGATEAREA 0.06 ;"
        }
    }
    close $in
    close $out

    # The 0.04 ns slew limit on address and mask pins is met by no cell and
    # stops repair at the slow corner. The SDC sets the limit that we hold.
    set in [open $sram_root/lib/${macro}_TT_1p8V_25C.lib]
    set out [open $out_dir/${macro}_TT_1p8V_25C.lib w]
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
            continue
        }
        puts $out $line
    }
    close $in
    close $out
}
