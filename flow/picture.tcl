# Picture of the placed layout

source flow/settings.tcl
set def_file build/place/wse_top.def
if {[info exists ::env(PICTURE_DEF)]} {
    set def_file $::env(PICTURE_DEF)
}
set image doc/images/placed.png
if {[info exists ::env(PICTURE)]} {
    set image $::env(PICTURE)
}
file mkdir [file dirname $image]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Cells are under a pixel at this scale, so the placed picture shows their
# density and the routed one the signal wires over the macros
gui::set_display_controls * visible false
gui::set_display_controls {Instances/*} visible true
gui::set_display_controls {Instances/Physical/*} visible false
gui::set_display_controls {Misc/Instances/*} visible true
gui::set_display_controls {Blockages/*} visible true
if {[info exists ::env(PICTURE_ROUTED)]} {
    gui::set_display_controls {Shape Types/*} visible true
    gui::set_display_controls {Misc/Detailed view} visible true
    gui::set_display_controls {Layers/*} visible true
    gui::set_display_controls {Layers/met5} visible false
    gui::set_display_controls {Layers/via4} visible false
    gui::set_display_controls {Nets/*} visible true
    gui::set_display_controls {Nets/Power} visible false
    gui::set_display_controls {Nets/Ground} visible false
} else {
    gui::set_display_controls {Heat Maps/Placement Density} visible true
    gui::set_heatmap Placement GridX 40
    gui::set_heatmap Placement GridY 40
    gui::set_heatmap Placement rebuild
}
save_image -area $area -width 1200 $image
