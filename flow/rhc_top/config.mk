PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL = rhc_top
include $(PROJECT_DIR)/flow/common.mk

# PARTITION AND PLL VIEWS
# The partition's hand-off views, as its finishing step copies them.
export PARTITION_MASTER = rhc_stripe
export PLL_MASTER = rhc_pll
PARTITION_VIEWS ?= $(PROJECT_DIR)/build/rhc_stripe/final
export ADDITIONAL_LEFS += $(PARTITION_VIEWS)/rhc_stripe.lef $(PROJECT_DIR)/views/rhc_pll.lef
export ADDITIONAL_SLOW_LIBS += $(PARTITION_VIEWS)/rhc_stripe_slow.lib $(PROJECT_DIR)/views/rhc_pll_slow.lib
export ADDITIONAL_FAST_LIBS += $(PARTITION_VIEWS)/rhc_stripe_fast.lib $(PROJECT_DIR)/views/rhc_pll_fast.lib
export ADDITIONAL_TYP_LIBS += $(PARTITION_VIEWS)/rhc_stripe_typ.lib $(PROJECT_DIR)/views/rhc_pll_typ.lib
export ADDITIONAL_GDS += $(PARTITION_VIEWS)/rhc_stripe.gds
# The PLL is a black box without layout. The platform sets this list after
# the design's settings are read, so the top's list overrides it.
override export GDS_ALLOW_EMPTY = rhc_pll|RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# OUTLINE
# L-shaped: partitions 0 and 1 with the shot buffer above them in one column,
# the spine, and partitions 3 and 2 in the other column under the notch.
# The height follows from the partitions and the shot buffer; the spine is as
# wide as the top's own cells need at the target utilization. The die is a
# six-cornered polygon, which the floorplan, placement, grid and DEF all carry,
# so the notch needs no blockage; only the pin placer knows no more than the
# four sides of the bounding box, and io.tcl fixes the pins on the notch's wall.
# The derivative top rhc_top_nw is this layout with NOTCH_CORNER = nw, as a
# flow variant of its own; every script below takes the corner from it.
export NOTCH_CORNER ?= ne
# The shot buffer's band is 15 um taller than release 1.4's, where global
# routing overflowed between the macros, and the utilization is lowered so that
# the band's rows do not narrow the spine (run r43).
export UTILIZATION = 53
export PLACEMENT_GROWTH = 1.06
export CHANNEL_WIDTH = 20
export BUFFER_BAND = 135
export PLL_HALO = 25
# The shot formatter is built to release 1.5's notch, so the floorplan check
# holds its size as the least.
export NOTCH_MIN_WIDTH = 1620.48
export NOTCH_MIN_HEIGHT = 393.12
ifneq ($(and $(wildcard $(PARTITION_VIEWS)/rhc_stripe.lef),$(wildcard $(SYNTH_NETLIST_FILES))),)
OUTLINE := $(shell python3 $(PROJECT_DIR)/scripts/floorplan_outline.py top \
  --netlist $(SYNTH_NETLIST_FILES) \
  --lef $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef \
    $(PARTITION_VIEWS)/rhc_stripe.lef $(PROJECT_DIR)/views/rhc_pll.lef \
  --partition $(PARTITION_MASTER) --macro $(SRAM) --pll $(PLL_MASTER) --pll-halo $(PLL_HALO) \
  --utilization $(UTILIZATION) --growth $(PLACEMENT_GROWTH) $(if $(filter 1,$(SCAN)),--scan) \
  --channel $(CHANNEL_WIDTH) --buffer-band $(BUFFER_BAND) --notch $(NOTCH_CORNER))
ifneq ($(.SHELLSTATUS),0)
$(error the top outline could not be derived from its netlist and the partition's abstract)
endif
export DIE_AREA = $(wordlist 1,12,$(OUTLINE))
export CORE_AREA = $(wordlist 13,24,$(OUTLINE))
endif

# FLOORPLAN
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/rhc_top/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/rhc_top/io.tcl
export PDN_TCL = $(FLOW_DIR)/rhc_top/pdn.tcl
export MACRO_ROWS_HALO_X = 4.8
export MACRO_ROWS_HALO_Y = 7.56
export MACRO_PLACE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export CAPTURE_DEPTH = 25
export INPUT_REGION_WIDTH = 240
export INPUT_REGION_GAP = 11.34
export OUTPUT_REGION_DENSITY = 0.35
export CLOCK_ROOT_INSTANCE = u_core_clock_mux.u_cell
export POST_TAPCELL_TCL = $(FLOW_DIR)/rhc_top/clock_root.tcl
export POST_PDN_TCL = $(FLOW_DIR)/rhc_top/analog_supply.tcl
export MAX_ROUTING_LAYER = TopMetal1

# PLACEMENT
# Before legalization each capture flop of the shot buffer moves to its SRAM
# output pin, since anywhere along the 784 um strip its read could need buffers
# (run r22). The partition keeps its strip: there the banks' capture flops feed
# the stencil lanes, which lost 0.3 to 0.5 ns when the flops were held at the
# pins (run r27), and its read meets without it.
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/capture_placement.tcl
export SPARE_CLOCK_ROOT = $(CLOCK_ROOT_INSTANCE)
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/rhc_top/lead_room.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/rhc_top/global_place.tcl
export PLACE_DENSITY = 0.60

# CLOCK TREE
# The core tree hangs behind a chain of up to eight buffers, and the forwarded
# clocks are tapped at the scan mux ahead of it and carried to their pins by
# lines of repeaters. Each line ends beside its pin in a receiver, a trim stage
# of four cells and the port buffer. The chain's length and size, each
# line's repeaters and port buffer and the stage's first masters are chosen
# together for the leads over each interface's reference pin at the slow
# and the fast corner, with placement parasitics and the lines priced on
# Metal4. Each target is the interface's lead less the difference between
# this step and sign-off's extraction at that corner, which run r41 measured
# with the stage beside the pin: 0.021 and -0.041 ns for core_clk_out, 0.055
# and -0.001 ns for core_clk_out_in. They hold for the partition views and
# floorplan of that run and are measured again when either changes; the trim
# on the routed layout takes out what is left.
#
# core_clk_out's line has no repeater between its tap and the receiver.
# Wire delay shrinks only 1.3 times from slow to fast where the buffers shrink
# 2.5 times, and the 1.45 mm run on Metal4 takes 17% of the line's delay at
# the slow corner and 28% at the fast one. The line then shrinks 2.15 times
# instead of 2.25, which the fast lead needs (run r33).
#
# The stage adds about 0.4 to 0.9 ns at the slow corner to each line, which
# the chain gives back to the tree, so the chain may take eight stages. Of
# the settings within FORWARDED_CLOCK_FIT of the least miss the step keeps the
# shortest chain: the port paths lose a tenth of the insertion to the 5%
# derates against the mean arrival, which gets no credit for the common clock
# path, so the 0.5 to 0.6 ns that the chain added at the slow corner costs them
# 0.05 to 0.06 ns (run r41).
export POST_CTS_TCL = $(FLOW_DIR)/rhc_top/clock_tree.tcl
export ROOT_DELAY_STAGES = 8
export ROOT_DELAY_SIZES = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4
export FORWARDED_CLOCK_TAP = sg13g2_buf_16
export FORWARDED_CLOCK_TAP_OFFSET = 40
export FORWARDED_CLOCK_REPEATER = sg13g2_buf_16
export FORWARDED_CLOCK_REPEATERS = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4
export FORWARDED_CLOCK_SPACING = core_clk_out 1600 core_clk_out_in 900
export FORWARDED_CLOCK_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export FORWARDED_CLOCK_LAYER = Metal4
export FORWARDED_CLOCK_FIT = 0.005
# The differences were measured again on each top's layout of run r43, whose
# floorplan (taller band, output queue region) and grid differ from run r41's:
# routed less tree step, core_clk_out -0.014 / -0.043 ns and core_clk_out_in
# -0.045 / -0.070 ns in rhc_top, -0.182 / -0.118 and -0.009 / -0.046 ns in
# rhc_top_nw (slow / fast), so the targets are set for each top.
# The two-bank grade's top took its own on its first layout (run r54): routed
# less tree step -0.035 / -0.051 ns for core_clk_out and -0.048 / -0.060 ns for
# core_clk_out_in.
ifeq ($(NOTCH_CORNER),nw)
export FORWARDED_CLOCK_LEAD_SLOW = core_clk_out 1.552 core_clk_out_in 0.969
export FORWARDED_CLOCK_LEAD_FAST = core_clk_out 0.698 core_clk_out_in 0.446
else ifeq ($(FLOW_VARIANT),b2)
export FORWARDED_CLOCK_LEAD_SLOW = core_clk_out 1.405 core_clk_out_in 1.008
export FORWARDED_CLOCK_LEAD_FAST = core_clk_out 0.631 core_clk_out_in 0.460
else
export FORWARDED_CLOCK_LEAD_SLOW = core_clk_out 1.384 core_clk_out_in 1.005
export FORWARDED_CLOCK_LEAD_FAST = core_clk_out 0.623 core_clk_out_in 0.470
endif

# FORWARDED CLOCK TRIM
# On the routed layout, with sign-off's extraction of it at the slow, typical
# and fast corner, each line's trim stage takes the masters that bring its
# leads nearest the interface's. The stage's cells fit one 3.84 um slot each:
# buffers, which shrink 1.85 to 2.05 times from slow to fast at these loads,
# and delay cells, which shrink 2.1 to 2.2 times, so that the mix sets the
# line's shrink as well as its delay. A round swaps masters in place and routes again
# only the nets between the stage's cells. The root delay, the taps, the
# repeaters and the port buffers are not changed after the clock tree step,
# since a second route of core_clk_out's long run moved its leads by up to
# 0.13 ns (run r33).
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/rhc_top/lead_trim.tcl
export TRIM_SIGNOFF_CONFIG = signoff/$(if $(filter nw,$(NOTCH_CORNER)),rhc_top_nw,rhc_top).toml
export FORWARDED_CLOCK_TRIM_CELLS = 4
export FORWARDED_CLOCK_TRIM_BUFFERS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
export FORWARDED_CLOCK_TRIM_DELAYS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
export FORWARDED_CLOCK_LEAD_ROUTED_SLOW = core_clk_out 1.37 core_clk_out_in 0.96
export FORWARDED_CLOCK_LEAD_ROUTED_TYP = core_clk_out 0.86 core_clk_out_in 0.60
export FORWARDED_CLOCK_LEAD_ROUTED_FAST = core_clk_out 0.58 core_clk_out_in 0.40
export TRIM_FILL_CELLS = $(FILL_CELLS)
export TRIM_SIGNOFF_CORNERS = slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C
export TRIM_ROUNDS = 4
export FORWARDED_CLOCK_TRIM_KEEP = 0.01

# ROUTING
# The partitions' pins and the gates that they drive get their antenna diodes
# before global routing.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/rhc_top/global_route.tcl
export METAL2_RESERVE = 0.5
export METAL3_RESERVE = 0.3
# The router is kept to the tracks where it has that option (tools/). Its
# rounds end once no gcell edge lacks raw tracks, and its last resort of upper
# layers off the tracks got there with 440 tracks over the adjusted capacity,
# against 93 on the tracks (run r34).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose $(GLOBAL_ROUTE_TOOL_ARGS)
