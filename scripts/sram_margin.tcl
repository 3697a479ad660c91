# Slack through the SRAMs with their typical delays scaled, on the routed layout

source flow/settings.tcl
set corner $::env(MARGIN_CORNER)
set factors $::env(MARGIN_FACTORS)
set def_file build/final/wse_top.def
set spef_file [expr {$corner eq "fast" ? "build/final/wse_top.fast.spef" : "build/final/wse_top.spef"}]

# one corner a session, so that no corner's delays mix with another's
if {[catch {
    foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
        read_liberty $lib
    }
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_def $def_file
    set ::clock_tree_built 1
    read_sdc $func_sdc
    read_spef $spef_file
} message]} {
    puts "FAIL sram-margin: cannot read the layout: $message"
    exit 1
}

set macros [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
set macro_cells [get_lib_cells */sky130_sram_*]
if {[llength $macros] == 0 || [llength $macro_cells] == 0} {
    puts "FAIL sram-margin: no SRAM in the layout"
    exit 1
}

# The SDC scales the macros' delays by 1.10 late and 0.90 early. Each factor
# here replaces that on their arcs, and at ss on their setup times too. Hold
# times stay as the typical view gives them.
set side [expr {$corner eq "slow" ? "-late" : "-early"}]
set check [expr {$corner eq "slow" ? "max" : "min"}]
puts [format "SRAM margin at %s (%s paths), %d macros" $corner $check [llength $macros]]
puts [format "%-8s %14s %14s" factor "from macros" "into macros"]
foreach factor $factors {
    set_timing_derate -cell_delay $side $factor $macro_cells
    if {$corner eq "slow"} {
        set_timing_derate -cell_check -late $factor $macro_cells
    }
    set slacks {}
    foreach direction {-from -to} {
        set paths [find_timing_paths $direction $macros -path_delay $check -group_path_count 1]
        if {[llength $paths] == 0} {
            puts "FAIL sram-margin: no $check path $direction the macros"
            exit 1
        }
        lappend slacks [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    }
    puts [format "%-8.2f %14.3f %14.3f" $factor {*}$slacks]
}
puts "DONE sram-margin $corner"
