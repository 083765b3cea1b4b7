export DESIGN_NAME = handan_trm
export PLATFORM = asap7

export DESIGN_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_DIR := $(abspath $(DESIGN_FLOW_DIR)/..)
export LANES ?= 6

# sources
RTL_FILES ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))' 2>/dev/null)
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = LANES $(LANES)

# constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/handan_trm.sdc
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
export ABC_CLOCK_PERIOD_IN_PS = 1176

# libraries: synthesis maps at the slow corner, repair sees both
MACRO_NAME = fakeram7_2048x39
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(MACRO_NAME).lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = RVT LVT SLVT

# synthesis
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_MEMORY_MAX_BITS = 8192

# floorplan, drawn by flow/plan.py from the lane count
export DIE_AREA = $(shell $(PYTHON_EXE) $(DESIGN_FLOW_DIR)/plan.py --lanes $(LANES) die)
export CORE_AREA = $(shell $(PYTHON_EXE) $(DESIGN_FLOW_DIR)/plan.py --lanes $(LANES) core)
export PRE_FLOORPLAN_TCL = $(DESIGN_FLOW_DIR)/protect.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(DESIGN_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(DESIGN_FLOW_DIR)/regions.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(DESIGN_FLOW_DIR)/pdn.tcl
export LAYER_PARASITICS_FILE = $(DESIGN_FLOW_DIR)/layer_rc.tcl

# placement
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(DESIGN_FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_FLOW_DIR)/detail_place.tcl
export SCAN_CHAINS = 12
export HOLD_SLACK_MARGIN = 20
export TNS_END_PERCENT = 100

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree
export PRE_CTS_TCL = $(DESIGN_FLOW_DIR)/macro_clocks.tcl
export POST_CTS_TCL = $(DESIGN_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# extraction after detailed routing read the west port paths about 30 ps slower than the
# global route's estimate, so repair before routing keeps that much in hand
export SETUP_SLACK_MARGIN = 25
export DESIGN_SDC = $(SDC_FILE)

# global and detailed routing
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_FLOW_DIR)/supplies.tcl
export PRE_DETAIL_ROUTE_TCL = $(DESIGN_FLOW_DIR)/detail_route.tcl
