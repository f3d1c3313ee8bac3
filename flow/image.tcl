# Picture of a placed level, as the viewer draws it by default
read_db $::env(IMAGE_ODB)
save_image -width 1600 $::env(IMAGE_PNG)
