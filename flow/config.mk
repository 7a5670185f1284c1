# Kunzum-EDEC flow settings

export PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS := $(PROJECT_DIR)/flow

# Design
export DESIGN_NAME = edec
export DESIGN_NICKNAME = edec
export PLATFORM = asap7
export WORK_HOME ?= $(PROJECT_DIR)/build/flow
export SDC_FILE = $(PROJECT_DIR)/constraints/edec_flow.sdc

# Core clock period, which the constraints read
include $(FLOW_SCRIPTS)/period.mk

# Libraries: LVT first, so that taps, ties and hold buffers are LVT
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export MACRO_NAMES = fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform bars the scan flops (SDF*) and clock gates (ICG*), which this design uses, so its list
# is replaced. The flops with Q alone have no scan twin and stay barred. The platform also bars the cells
# of reduced drive (*xp*, *x1p*) to ease congestion; synthesis maps them here (run area-003), and repair
# may size them: with them the design routed with no violation and met setup by 1.7 ps more.
override export DONT_USE_CELLS = DFFHQx4* DFFLQx4*

# Floorplan
# The outline was frozen with the RTL: die 331.02 x 69.93 um, core 327.56 x 65.61 um (5:1), sized from the
# frozen netlist at 62% starting utilization. The pin margin is 32 sites on either side and 8 rows above and
# below. The floorplan hook reports the utilization that the netlist gives in it.
export DIE_AREA = 0 0 331.02 69.93
export CORE_AREA = 1.728 2.16 329.292 67.77
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_HALO = 2.16
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
# Spare cell islands go in ahead of the grid, once the macros and taps stand
export PRE_PDN_TCL = $(FLOW_SCRIPTS)/spares.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0

# The constraints already carry 8 ps of hold uncertainty. The flow's hold came out at most 6.4 ps above
# sign-off's at endpoints near the margin (hold-001), so 8 ps covers that and no more.
export HOLD_SLACK_MARGIN = 8
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/slices.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/slices_release.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/report_place.tcl

# Clock tree: the SRAM clock pins go on the register tree, and the constraints are read again once the tree
# stands, since the port budgets count from the mean clock arrival
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export EDEC_FLOW_SDC = $(SDC_FILE)

# Routing and finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_pre.tcl
export GDS_ALLOW_EMPTY = fakeram.*
