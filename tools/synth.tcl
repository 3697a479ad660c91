# Synthesis of wse_top at the slow corner
lassign $argv file_list sdc_file out_dir threads

set_thread_count $threads

# libraries
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set srams $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $srams/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $srams/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# Wires are estimated from the layers, not from the library's wire load model.
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef

# barred cells, as in the kit's own flow
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

# sources
# One word a line: a file, +incdir+DIR or +define+NAME[=VALUE].
set list [open $file_list]
foreach word [split [read $list] \n] {
    set word [string trim $word]
    if {$word eq "" || [string match #* $word]} continue
    if {[regexp {^\+incdir\+(.+)$} $word -> folder]} {
        read_rtl -include $folder
    } elseif {[regexp {^\+define\+(.+)$} $word -> define]} {
        read_rtl -define $define
    } else {
        read_rtl $word
    }
}
close $list
read_rtl -top wse_top

# Registers pair by name with the RTL, store its polarity and stay even when constant or equal to
# another, so that the equivalence and structure checks can follow every one of them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n presetn}

# constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates stay, also where their enable turns out constant.
set gates {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {$master ne "" && [string match *dlclkp* [get_name $master]]} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out_dir/stages

# results
write_netlist $out_dir/wse_top.v
report_cell_usage -flat > $out_dir/cells.rpt
report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
