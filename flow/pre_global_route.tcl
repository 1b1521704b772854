# Global route set-up (PRE_GLOBAL_ROUTE_TCL)

# Clock trunks go on M5 to M7: M4 carries the SRAMs' pin escapes, and the upper
# layers have the least resistance below the supply straps. Leaf nets, which
# reach register pins, route with the signals.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The router writes a congestion report only where it finds some, so an old one
# would outlive a clean run.
file delete {*}[glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt]

set ::clock_tree_built 1
source $::env(CDE_MODES_TCL)
