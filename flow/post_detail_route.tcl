# Detailed route results (POST_DETAIL_ROUTE_TCL)

write_def $::env(RESULTS_DIR)/5_2_route.def
