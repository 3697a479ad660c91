# Hand-off parasitics of wse_top at one corner, by OpenRCX on the routed DEF

source flow/settings.tcl

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

set corners {
    ss_100C_1v60 max
    tt_025C_1v80 nom
    ff_n40C_1v95 min
}
if {![dict exists $corners $corner]} {
    error "unknown corner $corner, expected one of [dict keys $corners]"
}
set rc [dict get $corners $corner]

# Layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Extraction
# The router's own extraction read 0.14 ns more setup delay at ss than the
# sign-off extraction on the same layout, so the delivered SPEF comes from
# OpenRCX, with the PDK's rules of the corner and the cut resistances as
# sign-off uses them.
foreach {layer ohms} $cut_resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
write_spef $out/wse_top.$rc.spef
puts "handoff extraction: $out/wse_top.$rc.spef from $::env(HANDOFF_DEF)"
