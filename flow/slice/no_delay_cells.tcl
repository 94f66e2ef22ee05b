# Slew and wire repair takes real buffers. The delay cells stay free for the
# hold repair after the tree, but as repeaters they add 50 ps a stage.
set_dont_use {HB*_ASAP7_75t_*}
