# Settings of the stages from the clock tree on. They stay out of config.mk,
# which synthesis reads, so that a change here reruns only these stages.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# The port budgets follow the tree, so timing is repaired only once the
# constraints have been read again with the tree in place.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export CLOCK_TREE_SDC = $(PROJECT_DIR)/constraints/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# REPAIR
# Sign-off extracts its own parasitics, which can differ from the flow's
# estimate by some ps, so hold is repaired with a margin.
export HOLD_SLACK_MARGIN = 15

# GLOBAL ROUTE
# The repair after global routing runs again now that engine 6's channel holds
# rows.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/post_global_route.tcl
