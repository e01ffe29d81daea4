# OpenROAD-flow-scripts settings for xcvr on IHP SG13G2

export FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export REPO_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME = xcvr
export DESIGN_NICKNAME = xcvr
export PLATFORM = ihp-sg13g2

# design
# Synthesis is the team's own script (flow/synth.tcl), run ahead of the flow.
export VERILOG_FILES = $(REPO_DIR)/build/xcvr/synth.v
export SDC_FILE = $(FLOW_DIR)/xcvr.sdc
export XCVR_SDC = $(FLOW_DIR)/xcvr.sdc

# banks
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# corners
# Repair sees the slow and the fast corner, the banks included in both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export HOLD_SLACK_MARGIN = 0.05

# Wire capacitance by layer from our own routed design. The platform's values
# put Metal5 at half of what extraction gives, so long Metal5 routes looked
# fast until they were extracted after detailed routing. Each corner takes
# sign-off's scaling of it.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc_corners.tcl

# floorplan
# initialize_floorplan needs an outline to start from. floorplan.tcl replaces
# this one with the outline derived from the stacks, the spine and the strips.
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 10
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export PIN_ORDER = $(FLOW_DIR)/pin_order.cfg
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export PRE_PDN_TCL = $(FLOW_DIR)/scan.tcl

# placement
# Placement is timing-driven. Driven by wire length alone, it stretched
# single-cycle adders across hundreds of microns of wire. The placer's resized
# cells and buffers are kept, and the chains are stitched after it.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
# Each channel's units are held in a region while the global placer runs
# (flow/unit_regions.tcl): the region takes as much of the spine beside the
# channel as holds its cells at the fill below. The regions go again after
# global placement (flow/post_global_place.tcl), which then places the
# spares.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/unit_regions.tcl
export UNIT_REGION_FILL = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/pre_detail_place.tcl

# clock tree
# The kit's fanout limit of 8 binds clock nets too.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# global routing
# Layers and their adjustments are set with the floorplan (flow/fastroute.tcl)
# and kept in the database.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl

# Detailed routing starts only from setup WNS above this, in ns.
export GRT_SETUP_LIMIT = -1.0

# detailed routing
# Fill goes in ahead of detailed routing, without the kit's decap cells, so
# antenna repair after routing is the hook's own.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_detail_route.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# final
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

# reports
export SKIP_REPORT_METRICS = 1
