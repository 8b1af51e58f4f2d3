# CLOCK TREE
# RVT buffers only, so the tree's delay does not move with the logic's Vt mix.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
# Leaf clusters of at most 16 sinks within 20 um. With 24 within 40 um, leaves in the crowded
# chroma loader rows carried about 100 um of wire (17 fF, 3.5 kOhm in series) for 9 sinks, and
# their clock pins reached 95 ps of slew at TT after routing (run R16).
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 20
# A clock gate's sinks spread over more than this half-perimeter (um) are split between copies
# of the gate (flow/pre_cts.tcl).
export DBF_GATE_SPREAD = 60
export PRE_CTS_TCL = $(DBF_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL = $(DBF_ROOT)/flow/post_cts.tcl
# The port budgets follow the built tree, so the stock repair after the tree is replaced by one
# in POST_CTS_TCL that reads the constraints again with the tree in place.
export SKIP_CTS_REPAIR_TIMING = 1
export DBF_FUNC_SDC = $(DBF_ROOT)/constraints/func.sdc
export DBF_SHIFT_SDC = $(DBF_ROOT)/constraints/shift.sdc

# REPAIR
# Hold is repaired 10 ps beyond the 8 ps uncertainty, since the extracted wires of the routed
# block differ from the placement estimate.
export HOLD_SLACK_MARGIN = 10
# Slew and capacitance are repaired 20% and 10% inside the limits, since at sign-off the
# extracted wires of the routed block came out longer than the global route's estimate.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
