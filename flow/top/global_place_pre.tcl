# Before global placement: the output registers fixed in the east strip, the
# southeast copy of the configuration bus buffered at the hub slot, and
# the slice inputs held to their budgets for timing-driven placement

source [file join [file dirname [info script]] east_strip.tcl]
source [file join [file dirname [info script]] slice_budgets.tcl]
slice_input_budgets
source [file join [file dirname [info script]] southeast_buffers.tcl]
