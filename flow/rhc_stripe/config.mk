PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL = rhc_stripe
include $(PROJECT_DIR)/flow/common.mk

# OUTLINE
# The band between the two rows of banks takes as many rows as the routed cells
# need at 52% of the core less the macros. Placement repair, the clock tree,
# hold buffers and antenna diodes add 10% to the synthesized cell area, scan
# flops counted. The spare groups add 1.5% more: 21 groups of 197.8 and
# 210.5 um2 in turn, 4,280 um2 over the 308,263 um2 synthesized, and the growth
# of repair around them.
# The width is two macros, the gap between them and a strip along the pin edge.
export UTILIZATION = 52
export LAYOUT_GROWTH = 1.115
# At placement the tree, hold buffers and diodes are still missing.
export PLACED_UTILIZATION = 50
export MACRO_GAP = 9.6
export PIN_STRIP = 36
ifneq ($(wildcard $(SYNTH_NETLIST_FILES)),)
OUTLINE := $(shell python3 $(PROJECT_DIR)/scripts/floorplan_outline.py stripe \
  --netlist $(SYNTH_NETLIST_FILES) \
  --lef $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef \
  --macro $(SRAM) --utilization $(UTILIZATION) --growth $(LAYOUT_GROWTH) \
  --macro-gap $(MACRO_GAP) --pin-strip $(PIN_STRIP) $(if $(filter 1,$(SCAN)),--scan))
ifneq ($(.SHELLSTATUS),0)
$(error the partition outline could not be derived from $(SYNTH_NETLIST_FILES))
endif
export DIE_AREA = $(wordlist 1,4,$(OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(OUTLINE))
endif

# FLOORPLAN
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/rhc_stripe/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/rhc_stripe/io.tcl
export PDN_TCL = $(FLOW_DIR)/rhc_stripe/pdn.tcl
export MACRO_ROWS_HALO_X = 4.8
export MACRO_ROWS_HALO_Y = 7.56
export MACRO_PLACE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export CAPTURE_DEPTH = 25
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
# From release 1.6 the band is 15 rows shorter at the same width, and the
# stencil's sequencer, bank addresses and capture selects crowd the middle of
# the band. A lower target spreads them: global routing's overflow over the
# reserve fell from 74 to 38 tracks (59 at 0.55) and setup rose from +0.49 to
# +0.59 ns (run r48).
export PLACE_DENSITY = 0.52
export SPARE_CLOCK_ROOT = clk

# REPAIR MARGIN
# Setup is repaired without a margin. On the fitted layer values the
# global-route estimate reads release 1.4's near-critical paths 0.02 ns
# pessimistic on average, where the platform's values read them 0.10 ns
# optimistic and the repair needed 0.3 ns of margin (run r40).
export SETUP_SLACK_MARGIN = 0.0

# CLOCK TREE
# No buffer distance is given. The tree builder places its own repeaters on
# the long run from the east pin, and a fixed spacing of 100 um gave 22 levels
# against 10 and a slow-corner insertion of 1.91 ns against 1.40, where the
# partition's share is 2.1 ns.

# SRAM LEAD
# The 512x64 bank's clock must lead its capture flops by 0.47 to 0.80 ns at the
# slow corner, more than the capture gate and its branch give, so the branch
# gets a delay cell of its own below the gate (flow/macro_clocks.tcl). On the
# routed levels, flat, the slow leads were 0.36 to 0.37 ns with sg13g2_buf_1
# there, 0.46 to 0.47 ns with sg13g2_dlygate4sd1_1 and 0.54 to 0.55 ns with
# this cell, whose fast leads are 0.23 ns against at most 0.40.
export SRAM_LEAD_BUFFER = $(if $(filter RM_IHPSG13_1P_512x64%,$(SRAM)),sg13g2_dlygate4sd2_1)

# ROUTING
# The inputs get their antenna diodes before global routing.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/rhc_stripe/global_route.tcl
