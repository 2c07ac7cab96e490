# OpenROAD-flow-scripts settings for ldet and ldet3 on ASAP7, by stage.
# The top Makefile passes LDET_BLOCK (the block's settings file in this folder) and LDET_BUILD
# (its build folder).

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
LDET_ROOT := $(abspath $(FLOW_DIR)/..)
LDET_BLOCK ?= ldet
include $(FLOW_DIR)/$(LDET_BLOCK).mk

export DESIGN_NAME = $(LDET_TOP)
export DESIGN_NICKNAME = $(LDET_TOP)
export PLATFORM = asap7

# Synthesis is run outside the flow; the flow starts from its netlist
export SYNTH_NETLIST_FILES = $(LDET_BUILD)/synth/$(LDET_TOP).v
export SDC_FILE = $(LDET_ROOT)/$(LDET_FLOW_SDC)
export LDET_SDC = $(SDC_FILE)

# Libraries: LVT, RVT and SLVT, with the SRAM's typical view at both corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan: the block's outline, then SRAMs and pins by the data flow
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACE_HALO = $(LDET_MACRO_HALO) $(LDET_MACRO_HALO)
export MACRO_ROWS_HALO_X = $(LDET_MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(LDET_MACRO_HALO)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export TNS_END_PERCENT = 100

# Clock tree: a trunk by script, trees below its taps by the builder. Port budgets follow the
# tree, so timing repair runs in the hook after it.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_trunk.tcl

# Leaf level of the trees below the taps, in LVT and no larger than BUFx8. The builder resizes
# its cells outside its list, so the bigger and the SLVT buffers are barred while it runs.
export CTS_BUF_LIST = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
export LDET_CTS_DONT_USE = */BUF*_ASAP7_75t_SL */INV*_ASAP7_75t_SL */BUFx10_* */BUFx12_* */BUFx12f_* */BUFx16f_* */BUFx24_*
export LDET_CTS_LEAF_BUFFER = BUFx8_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 25

# A clock gate drives up to 8 registers within 12 um itself (about 50 ps of edge at TT). Larger
# or wider gated sets get one BUFx3 for each 8 registers.
export LDET_GATE_DIRECT_SINKS = 8
export LDET_GATE_DIRECT_SPAN = 12
export LDET_GATE_LEAF_BUFFER = BUFx3_ASAP7_75t_L
export LDET_GATE_CLUSTER_SIZE = 8
export LDET_GATE_CLUSTER_DIAMETER = 50
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 10

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl

# Timing repair on the routed design, ahead of the filler cells. Hold keeps 8 ps in hand,
# because the repair reads the router's extraction, which gave some ends up to 6.0 ps more
# hold than sign-off's fast-corner extraction (make check-hold on r22, 4.3 ps on r13).
export PRE_FILLCELL_TCL = $(FLOW_DIR)/eco_timing.tcl
export LDET_ECO_HOLD_MARGIN = 8

# Final report: M8 and M9 carry only the grid and need a resistance for the drop analysis
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/grid_rc.tcl
