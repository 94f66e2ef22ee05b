# After the floorplan: pins and scan flops

set top_flow [file dirname [info script]]
source $top_flow/pins.tcl
source $top_flow/scan_swap.tcl
