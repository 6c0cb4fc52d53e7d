# Melitaea flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design
export DESIGN_NAME = melitaea
export DESIGN_NICKNAME = melitaea
export PLATFORM = ihp-sg13g2

DESIGN_JSON ?= $(PROJECT_DIR)/design.json
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FUNC_SDC_FILE = $(SDC_FILE)

ifeq ($(strip $(LANES)),)
  $(error LANES is not set; run the flow through the project Makefile)
endif
export VERILOG_TOP_PARAMS = LANES $(LANES)

# Macros and corners
SRAM_NAMES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)

# The kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a pF library,
# which stops the resizer (RSZ-0169). The project Makefile writes copies with 0.064.
SRAM_LIB_DIR = $(WORK_HOME)/lib
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_LIB_DIR)/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_LIB_DIR)/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# Map and size against the slow corner, where setup binds
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export TARGET_UTILIZATION = 52
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export PIN_ORDER_FILE = $(FLOW_DIR)/pin_order.txt
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_check.tcl

# Scan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl

# Placement
export PLACE_DENSITY = 0.58
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_chains.tcl

# Clock tree
# The kit's Liberty limits every cell to a fanout of 8, clock buffers included
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export MELITAEA_FLOW_SDC = $(PROJECT_DIR)/constraints/flow.sdc
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.06

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
