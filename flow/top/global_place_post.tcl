# After global placement: the output registers into the east strip, the hub
# drawn together, then the top's chains

set top_flow [file dirname [info script]]
source $top_flow/east_strip.tcl
source $top_flow/hub.tcl
source $top_flow/scan_stitch.tcl
