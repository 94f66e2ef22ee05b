# After global placement: the hub drawn together into its box, one more
# global placement around the box and the east strip, then the top's chains
#
# Cells moved after global placement leave behind the logic that they drive:
# the configuration bus left its first inverters where the placer had put
# its staging registers, about 225 um from the box, and reached the
# northwest slices at 955 ps against their 750 ps budget (R22's first try).
# So with the box's and the strip's cells fixed, the rest is placed again,
# starting from where it stands, and follows them. (The placer's incremental
# mode places only unplaced cells, and skipped this, GPL-0156.)

if { ![info exists ::east_strip_registers] } {
  utl::error FLW 7165 "The east strip's registers were not placed before global placement."
}
set top_flow [file dirname [info script]]
source $top_flow/hub.tcl

# This pass stops at 20% overflow. The cells tied to the fixed box and strip
# cannot spread below about 19%, so the density penalty grew without bound:
# R22's pass ended on a divergence and went back to its snapshot at 19.5%, and
# on R24's slice views the same pass stopped on an invalid step (GPL-0305).
# Its timing-driven repairs stay virtual: kept, the buffers of its first
# timing round (at 63% overflow) no longer fitted the spread placement, and
# the resize step found 7,609 slow nets and added 14,800 buffers.
log_cmd global_placement -skip_initial_place -density [place_density_with_lb_addon] \
  -overflow 0.2 -keep_resize_below_overflow 0 \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  {*}[expr { $::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : "" }] \
  {*}[env_var_or_empty GLOBAL_PLACEMENT_ARGS]
foreach inst [concat $::east_strip_registers $::hub_box_members] {
  $inst setPlacementStatus PLACED
}
source $top_flow/scan_stitch.tcl
