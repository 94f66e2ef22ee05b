# Parasitics of a routed level at one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The kit's rules hold a single model (index 0), so every corner is
# extracted with the same RC, as sign-off does
set corner $::env(CORNERS)
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.spef
