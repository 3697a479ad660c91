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

# Cells are under a pixel at this scale, so their density is drawn instead
gui::set_display_controls * visible false
gui::set_display_controls {Instances/*} visible true
gui::set_display_controls {Instances/Physical/*} visible false
gui::set_display_controls {Misc/Instances/*} visible true
gui::set_display_controls {Blockages/*} visible true
gui::set_display_controls {Heat Maps/Placement Density} visible true
gui::set_heatmap Placement GridX 40
gui::set_heatmap Placement GridY 40
gui::set_heatmap Placement rebuild
save_image -area [list 0 0 $die_width $die_height] -width 1200 $image
