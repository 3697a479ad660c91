# Hand-off timing view and parasitics of wse_top at one corner

source flow/settings.tcl
set_thread_count $::env(HANDOFF_THREADS)

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

# Cell Liberty and extraction rules of each corner
set corners {
    ss_100C_1v60 max
    tt_025C_1v80 nom
    ff_n40C_1v95 min
}
if {![dict exists $corners $corner]} {
    error "unknown corner $corner, expected one of [dict keys $corners]"
}

# Views
# Only this corner's Liberty is loaded. With several corners in one
# session the fast model takes the slow clock-to-output, which hides hold
# misses at the top.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty build/macros/${bank_master}_TT_1p8V_25C.lib
read_liberty build/macros/${table_master}_TT_1p8V_25C.lib
read_db $::env(HANDOFF_DB)

# Parasitics of this corner, extracted by flow/handoff_extract.tcl
read_spef $out/wse_top.[dict get $corners $corner].spef

# The port budgets count from the mean clock arrival, so the SDC is read
# once the wires are annotated
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Timing model
write_timing_model -library_name wse_top_$corner -cell_name wse_top $out/wse_top__$corner.lib
