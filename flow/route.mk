# GLOBAL ROUTE
# Signals on M2 to M7, the clock tree on M4 to M7.
export FASTROUTE_TCL = $(DBF_ROOT)/flow/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(DBF_ROOT)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(DBF_ROOT)/flow/post_global_route.tcl

# DETAILED ROUTE
export OR_SEED = 7
export PRE_DETAIL_ROUTE_TCL = $(DBF_ROOT)/flow/pre_detail_route.tcl
