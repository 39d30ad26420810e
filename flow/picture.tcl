source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
read_def $::env(PICTURE_DEF)

# Cells and blocks, without the strap layers that would hide them
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M5 false} -display_option {Layers/M6 false} -display_option {Layers/V5 false} \
  -display_option {Layers/M7 false} -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Misc/Instances/Pins false} $::env(PICTURE)
