# Filled layout (POST_FILLCELL_TCL)

write_def $::env(RESULTS_DIR)/5_route.def
