# Slew and load limits after an ECO, on a design read with its parasitics

# The SRAMs' address and mask pins are held to the SDC's limit in sign-off
# and are left out here
set electrical_misses {}
foreach corner {slow fast} {
    with_output_to_variable report_output \
        "report_check_types -max_slew -max_capacitance -violators -corner $corner"
    foreach line [split $report_output \n] {
        if {[regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin] &&
            ![string match *u_macro/* $pin]} {
            lappend electrical_misses "$corner $pin"
        }
    }
}
puts "Electrical check: [llength $electrical_misses] slew or load misses outside the SRAM pins"
foreach miss [lrange $electrical_misses 0 19] {
    puts "  $miss"
}
