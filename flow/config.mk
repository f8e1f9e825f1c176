# Porphyry-CRE flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow

# Design
export DESIGN_NAME     = porphyry
export DESIGN_NICKNAME = porphyry
export PLATFORM        = asap7
export N_LANES        ?= 8

export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/porphyry_pkg.sv \
                        $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export VERILOG_TOP_PARAMS = N_LANES $(N_LANES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Leave scan_en free in the flow so that shift paths get hold repair.
# Sign-off holds it per mode by case analysis.
export SCAN_EN_FREE = 1

# Macros
MACRO_NAMES = fakeram7_128x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
# LVT comes first, so that flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map (FAx1, HAxp5) is slow at 1 GHz, so adders are left to ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export SYNTH_HIERARCHICAL = 0

# Floorplan
# The outline is frozen with the RTL. freeze_outline.tcl wrote it from the
# first routed design, at 56% utilization and 1.4:1.
include $(FLOW_DIR)/outline.mk
export MAX_ROUTING_LAYER   = M7
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/pdn_straps.tcl

# Placement
export PLACE_DENSITY        = 0.65
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/keep_eco_nets.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/connect_supplies.tcl

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export PORPHYRY_SDC           = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 20
export SETUP_SLACK_MARGIN     = 0
