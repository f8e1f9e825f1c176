# Parasitics of the routed design

# Extraction drops the router's patches from the database, so this session
# writes the SPEF only, and the repair reads the database afresh.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(CLOSURE_SPEF)
puts "extract: wrote $::env(CLOSURE_SPEF)"
