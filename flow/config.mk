FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
ENGINES ?= 7
RTL_DIR ?= $(PROJECT_DIR)/rtl

export DESIGN_NAME = acl_slice
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export VERILOG_TOP_PARAMS = ENGINES $(ENGINES)
export SDC_FILE ?= $(PROJECT_DIR)/constraints/flow.sdc

# RUN FOLDERS AND TOOLS
export WORK_HOME ?= $(PROJECT_DIR)/build/flow
export FLOW_VARIANT ?= engines$(ENGINES)
export NUM_CORES = 8
export OPENROAD_EXE ?= $(shell command -v openroad)
export OPENSTA_EXE ?= $(shell command -v sta)
export YOSYS_EXE ?= $(shell command -v yosys)

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# CELLS AND CORNERS
# The first flavour also gives the flops, clock gates and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns this list after reading this file, so it is set with
# override. DFFHQx4 is barred because it has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/scripts/synth.tcl
export SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_$(PRIMARY_VT_TAG)
export SYNTH_SCAN_ENABLE = scan_en

# FLOORPLAN
export CORE_UTILIZATION_TARGET = 53
export DIE_ASPECT_RATIO = 1.4
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/floorplan.tcl
export MACRO_HALO_UM = 2
export MACRO_ROWS_HALO_X = $(MACRO_HALO_UM)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO_UM)
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL ?= $(FLOW_DIR)/scripts/pdn.tcl

# ROUTING LAYERS
# M1 holds the cell pins and rails, so signal routing starts on M2.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/pins.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Chains are stitched by clock branch and location after timing-driven global
# placement, and the input buffers then go to their pins, so repair and
# legalization also see the scan nets and the buffers where they stay.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/post_global_place.tcl
# The standard cells fill about 13% of the area outside the macros. At the
# platform's 0.60 the placer packed them into the middle of the central
# channel, where bins after the tree and hold repair reached 95% and the first
# detailed routing pass left over 20,000 violations on M2 and M3. At 0.40 no
# 5 um bin passes 75% after the tree (flow/scripts/density_report.tcl).
export PLACE_DENSITY = 0.40

# FINAL REPORT
# The platform gives M8 and M9 no resistance, which stops the flow's own drop
# analysis (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/mesh_rc.tcl
