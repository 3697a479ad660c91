# Global routing of a finished placement with capacity held back on some
# layers, to show the room left for later ECOs

source flow/settings.tcl
set db_file [expr {[info exists ::env(MARGIN_DB)] ? $::env(MARGIN_DB) : "build/final/wse_top.odb"}]
set adjustments [expr {[info exists ::env(MARGIN_ADJUSTMENTS)] ? $::env(MARGIN_ADJUSTMENTS) : "met1 0.05 met2 0.05"}]
set report [expr {[info exists ::env(MARGIN_REPORT)] ? $::env(MARGIN_REPORT) : "build/route-margin/congestion.rpt"}]
file mkdir [file dirname $report]

read_db $db_file
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router plans every net again from its pins, so the wires of a routed
# database are taken off first, in this session only
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -congestion_iterations $route_congestion_rounds -critical_nets_percentage 0 \
    -allow_congestion -congestion_report_file $report -verbose

puts "Route margin: [file tail $db_file], held back $adjustments"
