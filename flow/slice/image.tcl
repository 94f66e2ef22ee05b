# Picture of the placed slice, with the rails left out

read_db $::env(IMAGE_ODB)
save_image -width 2400 -display_option {Layers/M1 false} -display_option {Layers/M2 false} $::env(IMAGE_PNG)
