# Before the final report
# The L-shaped die gives the notch obstructions that the database reserves for
# itself, and the stock report stops (ODB-1111) when it deletes every
# obstruction ahead of writing the DEF. Reserved ones are kept.
rename odb::dbObstruction_destroy odb::dbObstruction_destroy_any
proc odb::dbObstruction_destroy { obstruction } {
  if { ![$obstruction isSystemReserved] } {
    odb::dbObstruction_destroy_any $obstruction
  }
}

# Nets are named apart from instances before the database and its parasitics
# are written
source [file join [file dirname [info script]] .. unique_names.tcl]
unique_net_names [ord::get_db_block]
