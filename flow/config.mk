# ORFS settings for dinuba_vie on ASAP7

export DESIGN_NAME = dinuba_vie
export DESIGN_NICKNAME = dinuba_vie
export PLATFORM = asap7

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Run-to-run repeatability needs a fixed thread count.
export NUM_CORES ?= 8
export SKIP_REPORT_METRICS = 1

# Libraries and macros
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast

MACROS = fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ABC_AREA = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# Every flop becomes a scan flop before the netlist and its constraints are
# read into the database.
.PHONY: do-scan_swap
do-scan_swap:
	$(OPENROAD_CMD) -no_splash $(FLOW_DIR)/scripts/scan_swap.tcl 2>&1 | tee $(LOG_DIR)/1_3_scan_swap.log

# Floorplan
export UTILIZATION_TARGET = 0.56
export OUTLINE_ASPECT = 1.3
export CORE_WIDTH_UM = 184.572
export CORE_HEIGHT_UM = 140.400
export CORE_MARGIN_UM = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_repair.tcl

# Timing repair, in ps
export HOLD_SLACK_MARGIN = 10

# Clock tree
# The tree builder's own argument list replaces the flow's, so sink
# clustering and clock net repair are named again. LVT buffers only.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_repair.tcl

# Repair runs in the hook, once the port delays follow the built tree. The
# flow clears SDC_FILE before this stage, so the hook reads the path from
# a variable of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SDC_FILE = $(FLOW_DIR)/constraints/func.sdc

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_report.tcl

# Detailed routing
# The router runs the flow's defaults on M2 to M7.

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_layers.tcl

# Timing ECO
# Repair on the routed and extracted database, written as the eco variant's
# 6_1_fill.odb, from which the flow's final report and GDS steps run.
.PHONY: do-eco
do-eco:
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	$(OPENROAD_CMD) -no_splash $(FLOW_DIR)/scripts/eco_clock.tcl 2>&1 | tee $(LOG_DIR)/7_0_eco_clock.log
	$(OPENROAD_CMD) -no_splash $(FLOW_DIR)/scripts/eco.tcl 2>&1 | tee $(LOG_DIR)/7_eco.log
