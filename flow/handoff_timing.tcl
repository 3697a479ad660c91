# Timing reports of the hand-off netlist at one mode and corner, on the hand-off SPEF

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set reports $out/timing
file mkdir $reports

set corners {
    ss_100C_1v60 max
    tt_025C_1v80 nom
    ff_n40C_1v95 min
}

# Design
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty build/macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty build/macros/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_verilog $out/wse_top.v
link_design wse_top
read_spef $out/wse_top.[dict get $corners $corner].spef

# Drivers that OpenSTA finds without wires must drive nothing: unused
# outputs of adders, tie cells of the spares, SRAM read ports and the
# unread address bits
with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
}
set loaded {}
set listed 0
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    incr listed
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "unannotated driver $name is not in the netlist"
    }
    set net [$pin net]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] > 0 ||
        [llength [get_ports -of_objects $net]] > 0} {
        lappend loaded $name
    }
}
if {![regexp {Found (\d+) unannotated drivers} $text -> drivers]} {
    error "no annotation count in the parasitics report"
}
if {$listed != $drivers} {
    error "the parasitics report counts $drivers unannotated drivers and lists $listed"
}
if {[llength $loaded] > 0} {
    error "[llength $loaded] loaded nets have no parasitics, first [lindex $loaded 0]"
}

# Constraints
set ::clock_tree_built 1
read_sdc constraints/wse_top.$mode.sdc
write_sdc $::env(HANDOFF_WORK)/wse_top.$mode.$corner.sdc

# Reports
set name $reports/$mode.$corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $name.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $name.hold.rpt

set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
set tns 0.0
set failing 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
    incr failing
}
set hold_failing [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
set stream [open $::env(HANDOFF_WORK)/timing.$mode.$corner.txt w]
puts $stream [format "%-6s %-13s %8.3f %8.3f %9.3f %10d %9d %15d" $mode $corner $setup $hold $tns $failing $hold_failing $drivers]
close $stream
