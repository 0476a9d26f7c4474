# SETTINGS SHARED BY BOTH LEVELS
# Included by each level's config.mk after PROJECT_DIR and LEVEL are set.

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = $(LEVEL)
export DESIGN_NICKNAME = $(LEVEL)
export WORK_HOME ?= $(PROJECT_DIR)/build/$(LEVEL)/flow
export FLOW_DIR = $(PROJECT_DIR)/flow

# Same thread count on every machine, so that runs repeat exactly
export NUM_CORES = 4
export OR_SEED = 1

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/$(LEVEL)/synth/$(LEVEL).v
# A level with flow constraints (test controls left free) is laid out with
# them, any other with its functional ones.
export SDC_FILE ?= $(firstword $(wildcard $(PROJECT_DIR)/constraints/$(LEVEL).flow.sdc) $(PROJECT_DIR)/constraints/$(LEVEL).func.sdc)
# SDC_FILE is unset by the time of the post-CTS hook
export LEVEL_SDC_FILE = $(SDC_FILE)

# SRAM VIEWS
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export SRAM_MASTER = $(SRAM)
# A cell put between each bank's capture gate and its branch, where a level's
# bank read needs more lead than the gate gives (none by default)
export SRAM_LEAD_BUFFER ?=
export ADDITIONAL_LEFS += $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS += $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS += $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS += $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS += $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS += $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# CORNERS
# Repair works on both the slow and the fast corner, as sign-off times both.
export CORNERS = slow fast

# PARASITICS
# Estimates take layer values fitted to sign-off's extraction in place of the
# platform's, which read the partition's worst paths 0.48 ns faster than
# sign-off at global route (run r40). The final extraction uses sign-off's
# rules file and the layer values' via resistance. The platform names its own
# copy of the rules after the design's settings are read, hence the override.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
override export RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
ifeq ($(wildcard $(RCX_RULES)),)
$(error no extraction rules at $(RCX_RULES); set PDK_ROOT)
endif

# FLOORPLAN
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export IO_PLACER_V = Metal2
export IO_PLACER_H = Metal3
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl

# SCAN
# Flops become scan flops after the floorplan, before the grid exists, and the
# chains are stitched in order of location after the first global placement.
# The spare groups go in just ahead of the stitch.
export SCAN ?= 1
ifeq ($(SCAN),1)
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/spare_stitch.tcl
else
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/spare_cells.tcl
endif

# PLACEMENT
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export TNS_END_PERCENT = 100

# SPARE CELLS
# Groups are covered for a reach short of the checked one by the margin.
export SPARE_REACH = 180
export SPARE_MARGIN = 10
export SPARE_GRID = 20

# CLOCK TREE
# The Liberty fanout limit of 8 holds on clock nets too.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# REPAIR MARGINS
# Hold into the SRAM inputs needs the larger margin.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
# A routed net can run longer than its estimate: an SRAM output at the top
# reached 79 fF against its limit of 64 with no margin, when the estimates
# still read the slow corner's capacitance 12% low (run r40 fixed that part).
export CAP_MARGIN = 25

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# FINISHING
# Decap cells break rule M1.b, so the fill is made of filler cells alone.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
