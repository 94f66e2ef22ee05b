# Gate netlist of a database, without the physical-only cells
read_db $::env(OWN_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OWN_NETLIST)
