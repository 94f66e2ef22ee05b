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

# This pass stops at 60% overflow, just after its one timing round, and the
# detailed placer legalizes from there. Spread further, the cells left the
# box's neighbourhood and the wires grew with them: stopped at 20% the pass
# ended at 1.65 times the wire length of the start (1.12e9 against 0.68e9
# dbu), the resize step added 16,035 buffers for 6,288 slow nets, and global
# route overflowed in the central channel (R28, R30's first tries). R22's
# pass had diverged and gone back to its snapshot of least wire length.
log_cmd global_placement -skip_initial_place -density [place_density_with_lb_addon] \
  -overflow 0.6 -timing_driven_net_reweight_overflow {64} \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  {*}[expr { $::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : "" }] \
  {*}[env_var_or_empty GLOBAL_PLACEMENT_ARGS]
foreach inst [concat $::east_strip_registers $::hub_box_members $::southeast_buffers] {
  $inst setPlacementStatus PLACED
}
source $top_flow/scan_stitch.tcl
