# SCAN AND RESET SIMULATIONS
# Both scripts reach the simulator only through tools/simulate.
SIMULATE = tools/simulate
SIMULATION_ENV = POPPY=$(POPPY) SIM_THREADS=$(TOOL_THREADS)

# The chains are checked on the routed netlist by default; SCAN_NETLIST =
# scan_stitched.v takes the netlist written right after stitching.
SCAN_NETLIST ?= 6_final.v
flow_results = build/$(1)/flow/results/ihp-sg13g2/$(1)/base
flow_reports = build/$(1)/flow/reports/ihp-sg13g2/$(1)/base

.PHONY: scan-shift-sim scan-shift-sim-rhc_stripe scan-shift-sim-rhc_top scan-shift-sim-rhc_top_nw
.PHONY: reset-xcheck reset-xcheck-rtl reset-xcheck-netlist

scan-shift-sim: scan-shift-sim-rhc_stripe scan-shift-sim-rhc_top

scan-shift-sim-rhc_stripe:
	$(SIMULATION_ENV) scripts/scan_shift_sim --level rhc_stripe \
	  --netlist $(call flow_results,rhc_stripe)/$(SCAN_NETLIST) \
	  --report $(call flow_reports,rhc_stripe)/scan_chains.rpt \
	  --simulator $(SIMULATE) --work build/scan/shift_rhc_stripe

scan-shift-sim-rhc_top:
	$(SIMULATION_ENV) scripts/scan_shift_sim --level rhc_top \
	  --netlist $(call flow_results,rhc_top)/$(SCAN_NETLIST) \
	  --report $(call flow_reports,rhc_top)/scan_chains.rpt \
	  --block-netlist $(call flow_results,rhc_stripe)/$(SCAN_NETLIST) \
	  --block-report $(call flow_reports,rhc_stripe)/scan_chains.rpt \
	  --model views/rhc_pll_model.sv \
	  --simulator $(SIMULATE) --work build/scan/shift_rhc_top

# The derivative top with the notch at the north-west: its own routed netlist
# and chain report, with the partitions' own.
NW_FLOW_RESULTS = build/rhc_top/flow/results/ihp-sg13g2/rhc_top/nw
NW_FLOW_REPORTS = build/rhc_top/flow/reports/ihp-sg13g2/rhc_top/nw

scan-shift-sim-rhc_top_nw:
	$(SIMULATION_ENV) scripts/scan_shift_sim --level rhc_top \
	  --netlist $(NW_FLOW_RESULTS)/$(SCAN_NETLIST) \
	  --report $(NW_FLOW_REPORTS)/scan_chains.rpt \
	  --block-netlist $(call flow_results,rhc_stripe)/$(SCAN_NETLIST) \
	  --block-report $(call flow_reports,rhc_stripe)/scan_chains.rpt \
	  --model views/rhc_pll_model.sv \
	  --simulator $(SIMULATE) --work build/scan/shift_rhc_top_nw

reset-xcheck: reset-xcheck-rtl reset-xcheck-netlist

reset-xcheck-rtl:
	$(SIMULATION_ENV) scripts/reset_xcheck --design designs/rhc_top.json \
	  --simulator $(SIMULATE) --work build/scan/xcheck_rtl

reset-xcheck-netlist:
	$(SIMULATION_ENV) scripts/reset_xcheck --design designs/rhc_top.json \
	  --netlist build/rhc_top/synth/rhc_top.v \
	  --block-netlist build/rhc_stripe/synth/rhc_stripe.v \
	  --simulator $(SIMULATE) --work build/scan/xcheck_netlist

# Both tops share the RTL and the synthesized netlist, so each top's own check
# runs on its routed netlist with the routed partition.
.PHONY: reset-xcheck-rhc_top reset-xcheck-rhc_top_nw
reset-xcheck-rhc_top reset-xcheck-rhc_top_nw: reset-xcheck-%:
	$(SIMULATION_ENV) scripts/reset_xcheck --design designs/rhc_top.json \
	  --netlist $(if $(filter rhc_top_nw,$*),$(NW_FLOW_RESULTS),$(call flow_results,rhc_top))/6_final.v \
	  --block-netlist $(call flow_results,rhc_stripe)/6_final.v \
	  --simulator $(SIMULATE) --work build/scan/xcheck_$*

# The same scan shift on an ECO of the top: its routed netlist with the
# partitions' own.
ECO_FLOW_RESULTS = build/rhc_top/flow/results/ihp-sg13g2/rhc_top/eco

.PHONY: scan-shift-sim-eco
scan-shift-sim-eco:
	$(SIMULATION_ENV) scripts/scan_shift_sim --level rhc_top \
	  --netlist $(ECO_FLOW_RESULTS)/6_final.v \
	  --report $(call flow_reports,rhc_top)/scan_chains.rpt \
	  --block-netlist $(call flow_results,rhc_stripe)/$(SCAN_NETLIST) \
	  --block-report $(call flow_reports,rhc_stripe)/scan_chains.rpt \
	  --model views/rhc_pll_model.sv \
	  --simulator $(SIMULATE) --work build/scan/shift_rhc_top_eco

# The two-bank grade's top: its routed netlist with the two-bank partition's,
# and its reset check at the grade's defines.
B2_TOP_RESULTS = build/rhc_top_b2/flow/results/ihp-sg13g2/rhc_top/b2
B2_TOP_REPORTS = build/rhc_top_b2/flow/reports/ihp-sg13g2/rhc_top/b2
B2_STRIPE_RESULTS = build/rhc_stripe_b2/flow/results/ihp-sg13g2/rhc_stripe/b2
B2_STRIPE_REPORTS = build/rhc_stripe_b2/flow/reports/ihp-sg13g2/rhc_stripe/b2

.PHONY: scan-shift-sim-rhc_top_b2 reset-xcheck-rhc_top_b2
scan-shift-sim-rhc_top_b2:
	$(SIMULATION_ENV) scripts/scan_shift_sim --level rhc_top \
	  --netlist $(B2_TOP_RESULTS)/$(SCAN_NETLIST) \
	  --report $(B2_TOP_REPORTS)/scan_chains.rpt \
	  --block-netlist $(B2_STRIPE_RESULTS)/$(SCAN_NETLIST) \
	  --block-report $(B2_STRIPE_REPORTS)/scan_chains.rpt \
	  --model views/rhc_pll_model.sv \
	  --simulator $(SIMULATE) --work build/scan/shift_rhc_top_b2

reset-xcheck-rhc_top_b2:
	$(SIMULATION_ENV) scripts/reset_xcheck --design designs/rhc_top_b2.json \
	  --netlist $(B2_TOP_RESULTS)/6_final.v \
	  --block-netlist $(B2_STRIPE_RESULTS)/6_final.v \
	  --simulator $(SIMULATE) --work build/scan/xcheck_rhc_top_b2
