# Global route results (POST_GLOBAL_ROUTE_TCL)

report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew

write_def $::env(RESULTS_DIR)/5_1_grt.def
