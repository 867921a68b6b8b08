# Layout settings of tree_aggregator for the ORFS make flow

export PLATFORM        = asap7
export DESIGN_NAME     = tree_aggregator
export DESIGN_NICKNAME = tree_aggregator

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# Netlist and constraints
# Synthesis gives the netlist (SYNTH_NETLIST_FILES) and the functional SDC (SDC_FILE); both are set
# by the make fragment that starts the flow.
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT SLVT
export FLOW_SDC_FILE := $(SDC_FILE)

# Corners
# Setup is judged at the slow corner and hold at both. The macros have a typical view only, which
# stands in at each corner.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# Memories
MACROS = fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeregfile_64x64 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The outline followed from the netlist (47% of the core at the start, 2.5 wide for 1 high) until RTL
# freeze, when outline.tcl gave these figures for the netlist of c358bd6. It keeps them from now on.
ifneq ($(filter compact%,$(FLOW_VARIANT)),)
# The compact derivative takes the largest outline on the grid within its area cap, with its own macro columns,
# channel weights and spare set (the specification's floorplan section, compact derivative).
export OUTLINE_DIE_AREA_MAX      = 45100
export OUTLINE_ASPECT            = 2.5
export FLOORPLAN_COLUMNS         ?= {east {u_union_find}} {west {u_edge_list_0 u_edge_list_1}} {east {u_raw_cost_0}} \
    {west {u_raw_cost_1}} {east {u_tree_order_0 u_tree_order_1}} {west {u_upward_accum}} {east {u_upward_result_0}} \
    {west {u_upward_result_1}} {east {u_downward_cost}} {west {u_winner_0 u_winner_1}}
export FLOORPLAN_CHANNEL_WEIGHTS ?= 26 18 26 21 27
export KEEP_CLIPS                = 0
export SPARE_PRODUCT_FLOPS       = 0
export SPARE_PCLK_FLOPS          = 8
export ROUNDING_CLONES           = 1
# Input port buffers on their pins before resizing, so that the hand-off model's pin wires stay short
export PRE_RESIZE_TCL            = $(FLOW_DIR)/port_buffers.tcl
else
export DIE_AREA            = 0 0 364.608 145.530
export CORE_AREA           = 2.160 2.160 362.448 143.370
endif
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/global_place_skip_io.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/io_placement.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/place_checks.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/place_repair.tcl
export PLACE_DENSITY                 = 0.40
export GLOBAL_PLACEMENT_ARGS        ?= -overflow 0.05
export SKIP_REPORT_METRICS           = 1

# Clock tree
# Timing is repaired in the POST_CTS hook, once the port budgets have followed the tree.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_macro_detach.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10

# Global route
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_report.tcl

# Detailed route and fill
# The kit has no antenna rules, so there is nothing to repair. Filler cells close every row, with the
# taps kept.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
