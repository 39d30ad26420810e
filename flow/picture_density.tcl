source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
read_def $::env(PICTURE_DEF)

# Logic cells and blocks count, fill cells don't
gui::set_heatmap Placement Filler 0
gui::set_heatmap Placement GridX 5
gui::set_heatmap Placement GridY 5
gui::set_heatmap Placement ShowLegend 1

# The legend is drawn in the picture's top right corner, so the view is widened to keep it off the layout.
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 960}]
set legend_width 130
set die [[ord::get_db_block] getDieArea]
set margin [expr {[microns [$die dx]] * $legend_width / double($width - $legend_width)}]
set area [list [microns [$die xMin]] [microns [$die yMin]] [expr {[microns [$die xMax]] + $margin}] [microns [$die yMax]]]
save_image -width $width -area $area -display_option {* false} -display_option {Instances/Macro true} \
  -display_option [list "Heat Maps/Placement Density" true] $::env(PICTURE)
