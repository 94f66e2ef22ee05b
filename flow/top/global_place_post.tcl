# After global placement: the hub drawn together, then the top's chains

set top_flow [file dirname [info script]]
source $top_flow/hub.tcl
source $top_flow/scan_stitch.tcl
