# Picture of a level, as the viewer draws it by default
read_db $::env(IMAGE_ODB)
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
save_image -width $width $::env(IMAGE_PNG)
