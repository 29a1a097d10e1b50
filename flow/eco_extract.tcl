source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PROJECT_DIR)/flow/layer_rc.tcl

# Extraction orders every wire of the database afresh and drops the router's 353,200 min-area
# patches (r19's routed database), which left run r20c's GDS with 44,273 min-area and 22,751 M3
# corner-spacing markers. So the routed database is extracted in a session of its own and never
# written back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
