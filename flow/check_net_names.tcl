# No net shares its name with an instance (FLW-7193 otherwise)
source [file join [file dirname [info script]] unique_names.tcl]
read_db $::env(NAMES_ODB)
check_unique_net_names [ord::get_db_block]
puts "NAMES PASS no net shares its name with an instance in $::env(NAMES_ODB)"
