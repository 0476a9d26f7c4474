# LAYOUT STAGES
# Included by the top Makefile after tools/tools.mk, which gives FLOW_TOOL_ARGS.
# Each level runs the stock flow on its own configuration, starting from the
# synthesized netlist and the level's functional constraints. The flow is told
# never to remake these two (it would run its own synthesis), so a changed
# netlist or constraint file is copied in and the flow's first database is
# removed, which makes every later stage stale. The flow does not follow its
# settings either: a change to them, or to the partition's abstract at the
# top, removes the floorplan instead.

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
layout_config = $(abspath flow/$(1)/config.mk)
layout_results = build/$(1)/flow/results/ihp-sg13g2/$(1)/base
layout_inputs = -o $(abspath $(call layout_results,$(1)))/1_2_yosys.v -o $(abspath $(call layout_results,$(1)))/1_2_yosys.sdc
layout_flow = $(FLOW_MAKE) DESIGN_CONFIG=$(call layout_config,$(1)) $(FLOW_TOOL_ARGS) $(call layout_inputs,$(1))

# A stage's DEF is written by a second call, because the flow lists its
# databases when it starts.
layout_stage = $(call layout_flow,$(1)) $(2) && $(call layout_flow,$(1)) $(3).odb.def

LAYOUT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
LAYOUT_TOP_LEFS = $(LAYOUT_LEFS) $(call layout_results,rhc_stripe)/rhc_stripe.lef views/rhc_pll.lef

LAYOUT_LEVELS = rhc_stripe rhc_top
layout_targets = $(addprefix layout-$(1)-,$(LAYOUT_LEVELS))

define layout_sources
layout-inputs-$(1): build/$(1)/synth/$(1).v constraints/$(1).func.sdc
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_sources,$(level))))

.PHONY: $(call layout_targets,inputs)
$(call layout_targets,inputs): layout-inputs-%:
	mkdir -p $(call layout_results,$*)
	for pair in build/$*/synth/$*.v:1_2_yosys.v constraints/$*.func.sdc:1_2_yosys.sdc; do \
	  source=$${pair%%:*}; copy=$(call layout_results,$*)/$${pair##*:}; \
	  cmp -s $$source $$copy || { cp $$source $$copy && rm -f $(call layout_results,$*)/1_synth.odb; }; \
	done
	{ cat flow/common.mk flow/*.tcl flow/$*/* scripts/floorplan_outline.py \
	    $(if $(filter rhc_top,$*),$(call layout_results,rhc_stripe)/rhc_stripe.lef); echo SCAN=$(SCAN); } \
	  | sha256sum > $(call layout_results,$*)/settings.new
	cmp -s $(call layout_results,$*)/settings.new $(call layout_results,$*)/settings.sha256 || \
	  { mv $(call layout_results,$*)/settings.new $(call layout_results,$*)/settings.sha256 && rm -f $(call layout_results,$*)/2_1_floorplan.odb; }

# FLOORPLAN AND PLACEMENT
.PHONY: $(call layout_targets,floorplan) $(call layout_targets,place)
$(call layout_targets,floorplan): layout-floorplan-%: layout-inputs-%
	$(call layout_stage,$*,floorplan,2_floorplan)

$(call layout_targets,place): layout-place-%: layout-inputs-%
	$(call layout_stage,$*,place,3_place)

# CLOCK TREE, ROUTING AND FINISHING
.PHONY: $(call layout_targets,cts) $(call layout_targets,route) $(call layout_targets,final)
$(call layout_targets,cts): layout-cts-%: layout-inputs-%
	$(call layout_stage,$*,cts,4_cts)

$(call layout_targets,route): layout-route-%: layout-inputs-%
	$(call layout_stage,$*,route,5_route)

$(call layout_targets,final): layout-final-%: layout-inputs-%
	$(call layout_flow,$*) finish

# PARTITION VIEWS
# One session for each corner, so that each timing view holds its own corner's
# delays alone. ABSTRACT_SOURCE picks the stage (3_place until the partition is
# routed).
ABSTRACT_SOURCE ?= 3_place
.PHONY: layout-views-rhc_stripe
layout-views-rhc_stripe:
	for corner in slow typ fast; do \
	  $(call layout_flow,rhc_stripe) run RUN_SCRIPT=$(abspath flow/abstract.tcl) \
	    RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) || exit 1; \
	done

# REPORTS, CHECK AND PICTURE OF A PLACED LEVEL
.PHONY: $(call layout_targets,report) $(call layout_targets,check) $(call layout_targets,picture)
$(call layout_targets,report): layout-report-%:
	$(call layout_flow,$*) run RUN_SCRIPT=$(abspath flow/report_placement.tcl) RUN_LOG_NAME_STEM=3_place_report

$(call layout_targets,check): layout-check-%:
	python3 scripts/check_floorplan.py --config flow/$*/config.mk --def $(call layout_results,$*)/3_place.odb.def

layout-picture-rhc_stripe:
	IMAGE_LEFS="$(LAYOUT_LEFS)" IMAGE_DEF=$(call layout_results,rhc_stripe)/3_place.odb.def \
	  IMAGE_PNG=build/rhc_stripe/placed.png IMAGE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/image.tcl

layout-picture-rhc_top:
	IMAGE_LEFS="$(LAYOUT_TOP_LEFS)" IMAGE_DEF=$(call layout_results,rhc_top)/3_place.odb.def \
	  IMAGE_PNG=build/rhc_top/placed.png IMAGE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/image.tcl
