# Picture of the placed top

read_db $::env(IMAGE_ODB)

# The supply straps would hide the cells, and display controls work only in
# the GUI, so the straps are dropped from this session's copy.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
save_image -resolution 0.25 $::env(IMAGE_PNG)
