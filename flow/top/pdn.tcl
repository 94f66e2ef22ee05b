# Power grid of irt_top: rails and straps where the top has cells, M7 over
# the whole L joined to the slices' M6 supply pins

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# M7 is the top's supply pin layer. Its straps alternate VDD and VSS every
# 5.4 um, so that every slice row and every strip lies under several pairs.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.6
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.6
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 cuts at the default pitch stand 34 nm apart, below the 45 nm that the
# layout deck asks for, so the M6 to M7 arrays get a wider cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# Slices
source [file join [file dirname [info script]] geometry.tcl]
set slice_master [top_slice_master]
define_pdn_grid -macro -cells [$slice_master getName] -name slice -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

# Pairs over the slice centres
# Sign-off loads a slice at the midpoint of each of its M6 supply pins, and the
# 10.8 um pattern leaves that point 1.1 to 4.3 um of M6 from the nearest strap
# of the same net. A VDD and VSS pair straddling each column's centre line puts
# a V6 array 0.32 um from it. The pair lies over the slices' clk pins, which
# the router then reaches from the side.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [[$block getCoreArea] xMin]
set centres {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq [$slice_master getName] } {
    set box [$inst getBBox]
    lappend centres [expr { ([$box xMin] + [$box xMax]) / 2 }]
  }
}
foreach centre [lsort -unique -integer $centres] {
  set offset [expr { double($centre - $core_x) / $dbu - (0.544 + 0.096) / 2 }]
  add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 \
    -offset $offset -number_of_straps 1 -starts_with POWER
}
