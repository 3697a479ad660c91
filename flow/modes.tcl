# Scan shift mode beside the functional one
# Repairs and their judges then read both modes at ss and ff. The functional
# scenes keep the corner names slow and fast.
proc add_shift_mode {} {
    read_sdc -mode func $::func_sdc
    read_sdc -mode shift $::shift_sdc
    define_scene shift_slow -mode shift -liberty $::slow_libs
    define_scene shift_fast -mode shift -liberty $::fast_libs
    set_mode func
}

# Extracted parasitics of each corner for both modes' scenes
proc read_mode_parasitics {slow_spef fast_spef} {
    foreach scene {slow shift_slow} {
        read_spef -corner $scene $slow_spef
    }
    foreach scene {fast shift_fast} {
        read_spef -corner $scene $fast_spef
    }
}

# Worst setup and hold slack of each scene
proc mode_slacks {} {
    set slacks [dict create]
    foreach scene {slow fast shift_slow shift_fast} {
        foreach {kind delay} {setup max hold min} {
            set paths [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack]
            dict set slacks $scene $kind [get_property [lindex $paths 0] slack]
        }
    }
    return $slacks
}

proc print_mode_slacks {title slacks} {
    puts $title
    foreach scene {slow fast shift_slow shift_fast} {
        puts [format "  %s: worst setup %.3f ns, worst hold %.3f ns" $scene \
            [dict get $slacks $scene setup] [dict get $slacks $scene hold]]
    }
}
