DESIGN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR := $(DESIGN_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = ibecc
export DESIGN_NICKNAME = ibecc
export WORK_HOME ?= $(DESIGN_ROOT)/build/flow
export FLOORPLAN_DIR ?= $(WORK_HOME)/floorplan

# SOURCES
RTL_PACKAGE = $(DESIGN_ROOT)/rtl/ibecc_pkg.sv
export VERILOG_FILES ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard $(DESIGN_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(DESIGN_ROOT)/constraints/func.sdc
export IBECC_SDC = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# REPORTS
# The stock metrics report of each stage times every path again and takes
# minutes at this size. The stages' own logs and the sign-off run give the
# same figures.
export SKIP_REPORT_METRICS = 1

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) and ABC inside the coarse pass gave
# slow carry chains on this kit, so both are left out.
export CORNER = WC
export ASAP7_USE_VT = RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 889
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_canonicalize.tcl
# Queues of up to 64 x 77 bits are kept in flops by design; the flow's
# guard against arrays that should be macros stops at 4096 bits.
export SYNTH_MEMORY_MAX_BITS = 8192

# TIMING CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(WORK_HOME)/lib/fakeram7_64x256_fast.lib
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# FLOORPLAN
-include $(FLOORPLAN_DIR)/geometry.mk
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/resize_post.tcl

# CLOCK TREE
# SLVT buffers from x8 to x16f, clusters of at most 16 sinks within 30 um.
# The specification derives them (Clocks, Tree).
export CTS_BUF_LIST = BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -buf_list {$(CTS_BUF_LIST)} -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_size 16 -sink_clustering_max_diameter 30
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SETUP_SLACK_MARGIN = 0
# Setup repair after the tree and after global routing works on the worst 10%
# of failing endpoints, without the last-gasp pass. The remaining failures
# are long RTL paths, which resizing does not fix and which would hold each
# repair for hours at this size.
export TNS_END_PERCENT = 10
export SKIP_LAST_GASP = 1

# GDS
# The kit ships no layout for the SRAM macro, so its cell stays an abstract.
export GDS_ALLOW_EMPTY = fakeram7_64x256

