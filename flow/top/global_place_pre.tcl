# Before global placement: the slices' clock pins early by their insertion
# delay, so that timing-driven placement weighs the slice paths as the tree
# will time them

source [file join [file dirname [info script]] slice_clock.tcl]
slice_early_clock
