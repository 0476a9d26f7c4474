# TRIAL AT ANOTHER CORE PERIOD
# Both levels are synthesized and laid out at TRIAL_PERIOD from the release's
# RTL, flow and settings, under build/trial_<period in ps>. Only the figures of
# the constraints that follow from the core period change, as written by
# scripts/trial_constraints.py. The top is placed around the partition views
# named by TRIAL_PARTITION_VIEWS, by default those of the release's own
# partition layout: make trial-place-rhc_top TRIAL_PERIOD=6.154.
TRIAL_PERIOD ?= 6.154
trial_folder = build/trial_$(shell python3 -c 'import sys; print(round(float(sys.argv[1]) * 1000))' $(1))
TRIAL = $(call trial_folder,$(TRIAL_PERIOD))
TRIAL_PARTITION_VIEWS ?= $(PARTITION_FINAL)
TRIAL_MODES = func flow

# CONSTRAINTS
$(TRIAL)/constraints/%.sdc: constraints/%.sdc scripts/trial_constraints.py
	python3 scripts/trial_constraints.py --period $(TRIAL_PERIOD) --out $(@D) $<

.PHONY: trial-constraints trial-synth
trial-constraints: $(foreach level,$(LEVELS),$(foreach mode,$(TRIAL_MODES),$(TRIAL)/constraints/$(level).$(mode).sdc))

trial-synth: $(foreach level,$(LEVELS),$(TRIAL)/$(level)/synth/$(level).v)

# LAYOUT
# Each level's trial configuration includes the release's and points the flow
# at the trial's netlist, constraints and folders. A layout around other
# partition views goes into a variant of its own (TRIAL_VARIANT).
TRIAL_VARIANT ?= base
trial_results = $(TRIAL)/$(1)/flow/results/ihp-sg13g2/$(1)/$(TRIAL_VARIANT)
trial_flow = $(FLOW_MAKE) DESIGN_CONFIG=$(abspath flow/trial/$(1).mk) $(FLOW_TOOL_ARGS) FLOW_VARIANT=$(TRIAL_VARIANT) \
  TRIAL_DIR=$(abspath $(TRIAL)) TRIAL_PARTITION_VIEWS=$(abspath $(TRIAL_PARTITION_VIEWS)) \
  -o $(abspath $(call trial_results,$(1)))/1_2_yosys.v -o $(abspath $(call trial_results,$(1)))/1_2_yosys.sdc
trial_sdc = $(TRIAL)/constraints/$(1).flow.sdc

trial_views_rhc_stripe =
trial_views_rhc_top = $(addprefix $(TRIAL_PARTITION_VIEWS)/,rhc_stripe.lef rhc_stripe_slow.lib rhc_stripe_fast.lib)

# The netlist and constraints are copied in as in the release's flow, and a
# changed one removes the flow's first database. A changed setting of the
# trial or the release, or other partition views, removes the floorplan. The
# release's partition views are made by its own rule when missing.
.PHONY: $(addprefix trial-inputs-,$(LEVELS))
$(foreach level,$(LEVELS),$(eval trial-inputs-$(level): $(TRIAL)/$(level)/synth/$(level).v $(call trial_sdc,$(level)) $(trial_views_$(level))))
$(addprefix trial-inputs-,$(LEVELS)): trial-inputs-%:
	mkdir -p $(call trial_results,$*)
	for pair in $(TRIAL)/$*/synth/$*.v:1_2_yosys.v $(call trial_sdc,$*):1_2_yosys.sdc; do \
	  source=$${pair%%:*}; copy=$(call trial_results,$*)/$${pair##*:}; \
	  cmp -s $$source $$copy || { cp $$source $$copy && rm -f $(call trial_results,$*)/1_synth.odb; }; \
	done
	{ cat flow/trial/$*.mk $(layout_settings_$*) $(trial_views_$*); echo SCAN=$(SCAN); } \
	  | sha256sum > $(call trial_results,$*)/settings.new
	cmp -s $(call trial_results,$*)/settings.new $(call trial_results,$*)/settings.sha256 || \
	  { mv $(call trial_results,$*)/settings.new $(call trial_results,$*)/settings.sha256 && rm -f $(call trial_results,$*)/2_1_floorplan.odb; }

.PHONY: $(addprefix trial-place-,$(LEVELS)) $(addprefix trial-cts-,$(LEVELS)) $(addprefix trial-final-,$(LEVELS))
$(addprefix trial-place-,$(LEVELS)): trial-place-%: trial-inputs-%
	$(call trial_flow,$*) place

$(addprefix trial-cts-,$(LEVELS)): trial-cts-%: trial-inputs-%
	$(call trial_flow,$*) cts

# Routed and finished, with the flow's extraction, but no GDS.
$(addprefix trial-final-,$(LEVELS)): trial-final-%: trial-inputs-%
	$(call trial_flow,$*) $(abspath $(call trial_results,$*))/6_final.v $(abspath $(call trial_results,$*))/6_final.sdc

# PARTITION VIEWS
# The trial partition's abstract and timing views of each corner, written from
# its finished database with the flow's extraction by the release's view
# script, beside the database. The top is laid out around them with
# TRIAL_PARTITION_VIEWS set to that folder.
.PHONY: trial-views-rhc_stripe
trial-views-rhc_stripe:
	for corner in $(VIEW_CORNERS); do \
	  $(call trial_flow,rhc_stripe) run RUN_SCRIPT=$(abspath flow/abstract.tcl) \
	    RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner ABSTRACT_SOURCE=6_final || exit 1; \
	done

# PATHS BY CLASS
# The worst path of each class at the slow corner in functional mode, on the
# placed database with placement parasitics, on the clock tree's with
# TRIAL_STAGE_REPORT=4_cts, or on the finished one with the flow's extraction
# with TRIAL_STAGE_REPORT=6_final.
TRIAL_STAGE_REPORT ?= 3_place
.PHONY: $(addprefix trial-report-,$(LEVELS))
$(addprefix trial-report-,$(LEVELS)): trial-report-%:
	$(call trial_flow,$*) run RUN_SCRIPT=$(abspath flow/trial/path_classes.tcl) \
	  RUN_LOG_NAME_STEM=$(TRIAL_STAGE_REPORT)_classes TRIAL_STAGE_REPORT=$(TRIAL_STAGE_REPORT)

# AREA BY UNIT
# Standard-cell area of each finished level by unit, against the trial at
# TRIAL_COMPARE_PERIOD, by default the release's period, whose layouts are the
# release's own.
TRIAL_COMPARE_PERIOD ?= 7.273
trial_area_liberty_rhc_stripe =
trial_area_liberty_rhc_top = --liberty $(TRIAL_PARTITION_VIEWS)/rhc_stripe_typ.lib --liberty views/rhc_pll_typ.lib

.PHONY: $(addprefix trial-area-,$(LEVELS))
$(addprefix trial-area-,$(LEVELS)): trial-area-%:
	python3 scripts/trial_area.py $(call trial_results,$*)/6_final.v \
	  --compare $(call trial_folder,$(TRIAL_COMPARE_PERIOD))/$*/flow/results/ihp-sg13g2/$*/base/6_final.v \
	  $(trial_area_liberty_$*) | tee $(call trial_results,$*)/area_by_unit.txt
