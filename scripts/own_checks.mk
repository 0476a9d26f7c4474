# PROJECT'S OWN LAYOUT CHECKS
# Included by the top Makefile after tools/tools.mk. The checks judge the final
# layouts of both levels; OWN_CHECKS_STAGE=latest lets them judge each level's
# newest layout instead, with estimated wires before the final one. Each writes
# its lines to $(OWN_CHECKS_OUT)/NAME.txt. Their timing and supply sessions run
# in the place-and-route tool that the flow runs.
OWN_CHECKS_STAGE ?= final
OWN_CHECKS_VARIANT ?= base
OWN_CHECKS_OUT ?= build/own_checks
OWN_CHECKS_TOOL ?= $(patsubst OPENROAD_EXE=%,%,$(filter OPENROAD_EXE=%,$(FLOW_TOOL_ARGS)))
own_check_args = --stage $(OWN_CHECKS_STAGE) --variant $(OWN_CHECKS_VARIANT) --out $(OWN_CHECKS_OUT)
own_check_tool = $(if $(OWN_CHECKS_TOOL),--tool $(OWN_CHECKS_TOOL))

own_check_flat-timing = scripts/flat_timing $(own_check_args) $(own_check_tool)
own_check_insertion-delay = scripts/insertion_delay $(own_check_args) $(own_check_tool)
own_check_pll-checks = scripts/pll_checks $(own_check_args) $(own_check_tool)
own_check_channel-check = scripts/channel_check $(own_check_args)
own_check_forwarded-clocks = scripts/forwarded_clocks $(own_check_args) $(own_check_tool)
own_check_sram-leads = scripts/sram_leads $(own_check_args) $(own_check_tool)
own_check_spare-reach = scripts/spare_reach $(own_check_args)

OWN_CHECKS = flat-timing insertion-delay pll-checks channel-check forwarded-clocks sram-leads spare-reach
.PHONY: own-checks $(OWN_CHECKS)

# Every check runs, and the target fails if any of them failed.
own-checks:
	status=0; $(foreach check,$(OWN_CHECKS),$(own_check_$(check)) || status=1;) exit $$status

$(OWN_CHECKS):
	$(own_check_$@)

# The same checks on an ECO of the top, with the partitions as they are. The
# spare check judges the base: the ECO joins some of its spares to logic, and
# moves no cell.
.PHONY: own-checks-eco
own-checks-eco:
	$(MAKE) --no-print-directory own-checks OWN_CHECKS_VARIANT=eco OWN_CHECKS_OUT=build/own_checks_eco \
	  OWN_CHECKS="$(filter-out spare-reach,$(OWN_CHECKS))"

# The same checks on the derivative top with the notch at the north-west, with
# the partitions as they are.
.PHONY: own-checks-nw
own-checks-nw:
	$(MAKE) --no-print-directory own-checks OWN_CHECKS_VARIANT=nw OWN_CHECKS_OUT=build/own_checks_nw

# The same checks on the two-bank grade's levels.
.PHONY: own-checks-b2
own-checks-b2:
	$(MAKE) --no-print-directory own-checks OWN_CHECKS_VARIANT=b2 OWN_CHECKS_OUT=build/own_checks_b2

# CLOCK GATES AND MACRO ACCESSES
# A short bench of each level in the simulator, at RTL and on a netlist. The
# partition's fails when a clock gate pulses or a bank macro is enabled while
# the partition is idle, when A_REN is not the inverse of A_WEN, and when a
# clear or a step makes other accesses or line buffer loads than the rows it
# uses. The top's holds every top gate to the cycles in which its registers
# load, the shot buffer's macros to one write and one read of each entry, and
# every bank to the words that a command, step or clear uses. It runs the
# top's netlist with the partitions' RTL. ACTIVITY_NETLIST and
# ACTIVITY_TOP_NETLIST may name other netlists, such as routed ones.
ACTIVITY_NETLIST ?= build/rhc_stripe/synth/rhc_stripe.v
ACTIVITY_TOP_NETLIST ?= build/rhc_top/synth/rhc_top.v
activity_check = $(SIMULATION_ENV) scripts/activity_check --simulator $(SIMULATE)

.PHONY: activity-check activity-check-rtl activity-check-netlist
.PHONY: activity-check-stripe-rtl activity-check-stripe-netlist activity-check-top-rtl activity-check-top-netlist
activity-check: activity-check-rtl activity-check-netlist
activity-check-rtl: activity-check-stripe-rtl activity-check-top-rtl
activity-check-netlist: activity-check-stripe-netlist activity-check-top-netlist

activity-check-stripe-rtl:
	$(activity_check) --level stripe --work build/activity/rtl

activity-check-stripe-netlist: $(ACTIVITY_NETLIST)
	$(activity_check) --level stripe --netlist $(ACTIVITY_NETLIST) --work build/activity/netlist

activity-check-top-rtl:
	$(activity_check) --level top --work build/activity/top_rtl

activity-check-top-netlist: $(ACTIVITY_TOP_NETLIST)
	$(activity_check) --level top --netlist $(ACTIVITY_TOP_NETLIST) --work build/activity/top_netlist

# The same on the two-bank grade's RTL and synthesized netlists, at the
# defines of its design descriptions.
activity_check_b2 = $(activity_check) --design designs/rhc_$(1)_b2.json --partition designs/rhc_stripe_b2.json

.PHONY: activity-check-b2
activity-check-b2: build/rhc_stripe_b2/synth/rhc_stripe.v build/rhc_top_b2/synth/rhc_top.v
	status=0; \
	$(call activity_check_b2,stripe) --level stripe --work build/activity_b2/rtl || status=1; \
	$(call activity_check_b2,stripe) --level stripe --netlist build/rhc_stripe_b2/synth/rhc_stripe.v \
	  --work build/activity_b2/netlist || status=1; \
	$(call activity_check_b2,top) --level top --work build/activity_b2/top_rtl || status=1; \
	$(call activity_check_b2,top) --level top --netlist build/rhc_top_b2/synth/rhc_top.v \
	  --work build/activity_b2/top_netlist || status=1; \
	exit $$status

# RESET REACH
# The bench's resets runs with a probe bound into the top, outside sign-off. It
# fails unless some core reset meets each register that a surviving mutant
# leaves without reset while that register holds 1.
.PHONY: reset-reach
reset-reach:
	$(SIMULATION_ENV) scripts/reset_reach --simulator $(SIMULATE) --work build/reach/check
