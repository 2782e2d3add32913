export DESIGN_NAME = cbr_demap
export DESIGN_NICKNAME = cbr_demap
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOORPLAN_DIR ?= $(WORK_HOME)/floorplan

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/cbr_demap_flow.sdc

# MACROS

MACRO_NAMES = fakeregfile_32x46 fakeram7_256x32 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# CORNERS

# Synthesis maps against the slow corner, and the later stages time slow and fast together. The SRAM views are
# typical only and serve both corners, but the timer takes a library name once, so the fast corner reads renamed copies.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach name,$(MACRO_NAMES),$(WORK_HOME)/lib/$(name)_fast.lib)

# SYNTHESIS

export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN

-include $(FLOORPLAN_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# PLACEMENT

export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/detail_place_post.tcl

# CLOCK TREE

# Timing repair waits for the hook, which reads the constraints again once the tree is built. The constraint file is
# passed under a name of its own because the flow unsets SDC_FILE by then.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC = $(PROJECT_DIR)/constraints/cbr_demap_flow.sdc
# The core clock tree is built by the hook, from the first of these buffers and SLVT buffers of its own. The lane and
# ring trees come from the tree builder.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export HOLD_SLACK_MARGIN = 15
# The resizer repairs slew and load to these margins (percent) below the limits, since routed wires came out longer
# than its estimate: slew on the routed r08 database reached 498 ps where 320 ps is the limit.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# ROUTING

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_pre.tcl
# The technology LEF has no antenna rules, so antenna repair can find nothing, and at this size it took over ten
# minutes to do so.
export SKIP_ANTENNA_REPAIR = 1
# Margins of the repairs on the routed database, in ps: hold, setup, and the slack on the other side that a cell's
# output must keep to be swapped to another flavour. Repairs that need new wires are off (see flow/eco.tcl).
export ECO_HOLD_MARGIN = 5
export ECO_SETUP_MARGIN = 5
export ECO_SWAP_GUARD = 20
export ECO_ROUTE ?= 0

# REPORTS

export SKIP_REPORT_METRICS = 1

# FINISHING

# The register file views have no layout of their own, so the GDS merge accepts every fake macro as an empty cell.
export GDS_ALLOW_EMPTY = fake.*
# The platform gives M8 and M9 no resistance, which stops the final drop analysis; the hook sets them.
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_report_pre.tcl
