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
# The tree and the global-route stage repair hold with 13 ps in hand, the
# smallest margin of a class below, so that no endpoint is buffered beyond its
# class's margin before the repair by class. The extraction then takes up to 24.4 ps off the hold slack that the global-route
# estimate gives at FF, up to 19.2 ps at the SRAM inputs and up to 12.3 ps on
# scan hops inside one clock branch (release 1.2's database, make gap-report),
# so hold is repaired once more after global routing by class, with 0.6 ps
# over each class's largest gap (flow/scripts/grt_hold.tcl). The ECO on the
# extracted database keeps 6 ps, the most that flat timing of the chip with
# several copies of the block can take off the hold inside it.
export HOLD_SLACK_MARGIN = 13
# Hold repair may take the kit's delay cells (flow/scripts/post_cts.tcl). At
# SS two HB4xp67 on a key input took 317 ps and left its setup at +65.8 ps on
# the global-route estimate, so every repair keeps SETUP_SLACK_MARGIN of setup
# and repairs setup to it. The extraction then took 42 ps off the estimate on
# the readback mux from the address register (address[1] to cmd_rdata[15],
# +130.1 to +88.1 ps), whose nets fan out to 34 to 51 loads, so the margin is
# 150 ps, which leaves the aim of 100 ps at sign-off 8 ps more.
export SETUP_SLACK_MARGIN = 150
export GRT_HOLD_MARGIN = 25
export GRT_HOLD_MARGIN_SRAM = 20
export GRT_HOLD_MARGIN_BRANCH = 13
export GRT_HOLD_MAX_SLEW = 150
export ECO_HOLD_MARGIN = 6
# Sign-off found data pins up to 23% over the slew limit where the estimate had
# met it, so slew and capacitance are repaired to 25% inside their limits.
export SLEW_MARGIN = 25
export CAP_MARGIN = 25

# GLOBAL ROUTE
# The repair after global routing runs again now that engine 6's channel holds
# rows.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/post_global_route.tcl
