# LAYOUT STAGES
# Included by the top Makefile after tools/tools.mk, which gives FLOW_TOOL_ARGS.
# Each level runs the stock flow on its own configuration, starting from the
# synthesized netlist and the level's functional constraints, with the files
# that they source written in. The flow is told
# never to remake these two (it would run its own synthesis), so a changed
# netlist or constraint file is copied in and the flow's first database is
# removed, which makes every later stage stale. The flow does not follow its
# settings either: a change to them, or to the partition's abstract at the
# top, removes the floorplan instead.

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile

# The derivative top rhc_top_nw is the top's design laid out again with the
# notch at the north-west, as a variant of the top's flow with its own results.
layout_design = $(if $(filter rhc_top_nw,$(1)),rhc_top,$(1))
layout_variant = $(if $(filter rhc_top_nw,$(1)),nw,base)
layout_level_args_rhc_top_nw = FLOW_VARIANT=nw NOTCH_CORNER=nw

layout_config = $(abspath flow/$(call layout_design,$(1))/config.mk)
layout_results = build/$(call layout_design,$(1))/flow/results/ihp-sg13g2/$(call layout_design,$(1))/$(call layout_variant,$(1))
layout_inputs = -o $(abspath $(call layout_results,$(1)))/1_2_yosys.v -o $(abspath $(call layout_results,$(1)))/1_2_yosys.sdc
layout_flow = $(FLOW_MAKE) DESIGN_CONFIG=$(call layout_config,$(1)) $(layout_level_args_$(1)) $(FLOW_TOOL_ARGS) \
  $(call layout_inputs,$(1))

# A stage's DEF is written by a second call, because the flow lists its
# databases when it starts.
layout_stage = $(call layout_flow,$(1)) $(2) && $(call layout_flow,$(1)) $(3).odb.def

LAYOUT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
LAYOUT_TOP_LEFS = $(LAYOUT_LEFS) build/rhc_stripe/final/rhc_stripe.lef views/rhc_pll.lef
LAYOUT_TOP_VIEWS = build/rhc_stripe/final/rhc_stripe.lef build/rhc_stripe/final/rhc_stripe_slow.lib \
  build/rhc_stripe/final/rhc_stripe_fast.lib views/rhc_pll.lef views/rhc_pll_slow.lib views/rhc_pll_fast.lib

LAYOUT_LEVELS = rhc_stripe rhc_top rhc_top_nw
LAYOUT_TOPS = rhc_top rhc_top_nw
layout_targets = $(addprefix layout-$(1)-,$(LAYOUT_LEVELS))

# The layout's constraints, chosen as in flow/common.mk.
layout_sdc = $(firstword $(wildcard constraints/$(call layout_design,$(1)).flow.sdc) \
  constraints/$(call layout_design,$(1)).func.sdc)

# Settings read by a level's floorplan and by every stage after it. A change
# in their content removes the floorplan, which the flow then redoes with all
# that follows. The partition keeps every hook and setting at this stage.
layout_settings_rhc_stripe = flow/common.mk flow/*.tcl flow/rhc_stripe/* scripts/floorplan_outline.py scripts/spare_cover
layout_settings_rhc_top = flow/common.mk flow/rhc_top/config.mk flow/rhc_top/floorplan.tcl \
  flow/rhc_top/io.tcl flow/rhc_top/lead_room.tcl flow/rhc_top/global_place.tcl flow/rhc_top/input_region.tcl flow/rhc_top/clock_root.tcl flow/rhc_top/pdn.tcl flow/rhc_top/analog_supply.tcl \
  flow/rows.tcl flow/tracks.tcl flow/fastroute.tcl flow/capture_regions.tcl flow/capture_placement.tcl flow/scan_swap.tcl \
  flow/scan_stitch.tcl flow/spare_cells.tcl flow/spare_stitch.tcl scripts/spare_cover scripts/floorplan_outline.py $(LAYOUT_TOP_VIEWS)
layout_settings_rhc_top_nw = $(layout_settings_rhc_top)

# Hooks of the top's later stages, as stage:file,file. A change in their
# content removes that stage's database alone.
layout_later_stages_rhc_top = \
  4_1_cts.odb:flow/post_cts.tcl,flow/macro_clocks.tcl,flow/rhc_top/clock_tree.tcl,flow/rhc_top/clock_arrivals.tcl \
  5_1_grt.odb:flow/rhc_top/global_route.tcl,flow/rhc_top/partition_diodes.tcl \
  6_1_fill.odb:flow/rhc_top/lead_trim.tcl,flow/rhc_top/lead_trim_corner.tcl,flow/rhc_top/clock_arrivals.tcl
layout_later_stages_rhc_top_nw = $(layout_later_stages_rhc_top)

define layout_sources
layout-inputs-$(1): build/$(call layout_design,$(1))/synth/$(call layout_design,$(1)).v \
  $(wildcard constraints/$(call layout_design,$(1)).*.sdc) scripts/inline_sdc
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_sources,$(level))))

# The tops start from the partition's hand-off views, made when missing.
$(addprefix layout-inputs-,$(LAYOUT_TOPS)): $(LAYOUT_TOP_VIEWS) build/rhc_stripe/final/rhc_stripe.gds
$(addprefix build/rhc_stripe/final/,rhc_stripe.lef rhc_stripe_slow.lib rhc_stripe_fast.lib rhc_stripe.gds):
	$(MAKE) --no-print-directory layout-final-rhc_stripe

.PHONY: $(call layout_targets,inputs)
$(call layout_targets,inputs): layout-inputs-%:
	mkdir -p $(call layout_results,$*)
	scripts/inline_sdc $(call layout_sdc,$*) --out $(call layout_results,$*)/layout.sdc
	for pair in build/$(call layout_design,$*)/synth/$(call layout_design,$*).v:1_2_yosys.v \
	    $(call layout_results,$*)/layout.sdc:1_2_yosys.sdc; do \
	  source=$${pair%%:*}; copy=$(call layout_results,$*)/$${pair##*:}; \
	  cmp -s $$source $$copy || { cp $$source $$copy && rm -f $(call layout_results,$*)/1_synth.odb; }; \
	done
	{ cat $(layout_settings_$*); echo SCAN=$(SCAN) $(layout_level_args_$*); } \
	  | sha256sum > $(call layout_results,$*)/settings.new
	cmp -s $(call layout_results,$*)/settings.new $(call layout_results,$*)/settings.sha256 || \
	  { mv $(call layout_results,$*)/settings.new $(call layout_results,$*)/settings.sha256 && rm -f $(call layout_results,$*)/2_1_floorplan.odb; }
	for pair in $(layout_later_stages_$*); do \
	  stage=$${pair%%:*}; stamp=$(call layout_results,$*)/$${stage%.odb}.sha256; \
	  cat $$(echo $${pair#*:} | tr , ' ') | sha256sum > $$stamp.new; \
	  cmp -s $$stamp.new $$stamp || { mv $$stamp.new $$stamp && rm -f $(call layout_results,$*)/$$stage; }; \
	done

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

# The flow streams its GDS again on every call, with a new date in it, so
# the GDS is merged only when the final DEF or a layout that it takes in has
# changed. Sign-off knows a hardened partition by the checksum of its GDS.
layout_gds_inputs = $(call layout_results,$(1))/6_final.def \
  $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
  $(FLOW_HOME)/platforms/ihp-sg13g2/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
  $(if $(filter $(LAYOUT_TOPS),$(1)),build/rhc_stripe/final/rhc_stripe.gds)

$(call layout_targets,final): layout-final-%: layout-inputs-%
	$(call layout_flow,$*) $(abspath $(call layout_results,$*))/6_final.v $(abspath $(call layout_results,$*))/6_final.sdc
	cat $(call layout_gds_inputs,$*) | sha256sum > $(call layout_results,$*)/gds.new
	{ cmp -s $(call layout_results,$*)/gds.new $(call layout_results,$*)/gds.sha256 && \
	    [ -f $(call layout_results,$*)/6_final.gds ]; } || \
	  { $(call layout_flow,$*) gds && mv $(call layout_results,$*)/gds.new $(call layout_results,$*)/gds.sha256; }
	$(layout_final_$*)

# PATH CLASSES AND AREA BY UNIT
# The worst path of each class of a level at a stage, at the slow corner:
# make layout-classes-rhc_top CLASS_STAGE=4_cts. Placement and the clock tree
# use placement parasitics, 6_final the flow's extraction. The standard-cell
# area of a finished level by unit is compared with another layout's netlist,
# given by UNIT_AREA_COMPARE.
CLASS_STAGE ?= 6_final
.PHONY: $(call layout_targets,classes) $(call layout_targets,area)
$(call layout_targets,classes): layout-classes-%:
	$(call layout_flow,$*) run RUN_SCRIPT=$(abspath flow/path_classes.tcl) \
	  RUN_LOG_NAME_STEM=$(CLASS_STAGE)_classes CLASS_STAGE=$(CLASS_STAGE)

unit_area_liberty_rhc_stripe =
unit_area_liberty_rhc_top = --liberty build/rhc_stripe/final/rhc_stripe_typ.lib --liberty views/rhc_pll_typ.lib
$(call layout_targets,area): layout-area-%:
	python3 scripts/unit_area.py $(call layout_results,$*)/6_final.v --compare $(UNIT_AREA_COMPARE) \
	  $(unit_area_liberty_$*) | tee $(call layout_results,$*)/area_by_unit.txt

# LEVEL VIEWS
# One session for each corner, so that each timing view holds its own corner's
# delays alone, and a routed level's SPEF its own corner's parasitics.
# ABSTRACT_SOURCE picks the stage (3_place until the partition is routed).
ABSTRACT_SOURCE ?= 3_place
VIEW_CORNERS = slow typ fast
.PHONY: $(call layout_targets,views)
$(call layout_targets,views): layout-views-%:
	for corner in $(VIEW_CORNERS); do \
	  $(call layout_flow,$*) run RUN_SCRIPT=$(abspath flow/abstract.tcl) \
	    RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) || exit 1; \
	done

# A finished level's views are written again from its final database when it,
# the view script, the constraints or the views that the level takes in have
# changed.
layout_view_inputs_rhc_stripe = flow/abstract.tcl scripts/inline_sdc $(wildcard constraints/rhc_stripe.*.sdc)
layout_view_inputs_rhc_top = flow/abstract.tcl scripts/inline_sdc $(wildcard constraints/rhc_top.*.sdc) $(LAYOUT_TOP_VIEWS) \
  build/rhc_stripe/final/rhc_stripe_typ.lib views/rhc_pll_typ.lib
layout_view_inputs_rhc_top_nw = $(layout_view_inputs_rhc_top)

define layout_final_views
cat $(call layout_results,$(1))/6_final.odb $(layout_view_inputs_$(1)) | sha256sum > $(call layout_results,$(1))/views.new
cmp -s $(call layout_results,$(1))/views.new $(call layout_results,$(1))/views.sha256 || \
  { $(MAKE) --no-print-directory layout-views-$(1) ABSTRACT_SOURCE=6_final && \
    mv $(call layout_results,$(1))/views.new $(call layout_results,$(1))/views.sha256; }
endef

.PHONY: $(call layout_targets,abstract)
$(call layout_targets,abstract): layout-abstract-%: layout-final-%
	$(call layout_final_views,$*)

# PARTITION HAND-OFF
# After finishing, the files that sign-off and the top read are copied to
# build/rhc_stripe/final when their content differs, so that nothing downstream
# is redone for an unchanged layout. The partition's abstract and timing views
# are written from sign-off's own extraction of the final DEF (its parasitics
# check, run alone), by the script that writes the hand-off views, so that the
# top's layout and sign-off time the partitions as an integrator will. They are
# written again when the DEF, the partition's constraints or sign-off
# configuration, or the view scripts change.
PARTITION_FINAL = build/rhc_stripe/final
PARTITION_RESULTS = $(call layout_results,rhc_stripe)
PARTITION_FILES = 6_final.def:rhc_stripe.def 6_final.gds:rhc_stripe.gds 6_final.v:rhc_stripe.v \
  6_final.sdc:rhc_stripe.sdc 6_final.spef:rhc_stripe.spef
PARTITION_VIEWS = build/rhc_stripe/views
PARTITION_EXTRACTION = build/signoff/extraction_rhc_stripe
PARTITION_VIEW_FILES = rhc_stripe.lef $(foreach corner,$(VIEW_CORNERS),rhc_stripe_$(corner).lib)
partition_view_inputs = $(PARTITION_FINAL)/rhc_stripe.def constraints/rhc_stripe.*.sdc \
  signoff/rhc_stripe.toml signoff/rhc_stripe.limits.toml designs/rhc_stripe.json \
  scripts/level_views scripts/level_views.tcl scripts/handoff_views.py scripts/layout_files.py

define layout_final_rhc_stripe
mkdir -p $(PARTITION_FINAL) $(PARTITION_VIEWS)
for pair in $(PARTITION_FILES); do \
  source=$(PARTITION_RESULTS)/$${pair%%:*}; copy=$(PARTITION_FINAL)/$${pair##*:}; \
  cmp -s $$source $$copy || cp $$source $$copy || exit 1; \
done
cat $(partition_view_inputs) | sha256sum > $(PARTITION_VIEWS)/inputs.new
{ cmp -s $(PARTITION_VIEWS)/inputs.new $(PARTITION_VIEWS)/inputs.sha256 && \
    [ -f $(PARTITION_VIEWS)/rhc_stripe/rhc_stripe_fast.lib ]; } || \
  { $(SIGNOFF) run signoff/rhc_stripe.toml --only parasitics --out $(PARTITION_EXTRACTION) -j $(TOOL_THREADS) && \
    scripts/level_views --level rhc_stripe --database $(PARTITION_RESULTS)/6_final.odb \
      --def $(PARTITION_FINAL)/rhc_stripe.def --signoff $(PARTITION_EXTRACTION) \
      --views $(PARTITION_VIEWS) --work $(PARTITION_VIEWS)/work $(own_check_tool) && \
    mv $(PARTITION_VIEWS)/inputs.new $(PARTITION_VIEWS)/inputs.sha256; }
for name in $(PARTITION_VIEW_FILES); do \
  cmp -s $(PARTITION_VIEWS)/rhc_stripe/$$name $(PARTITION_FINAL)/$$name || \
    cp $(PARTITION_VIEWS)/rhc_stripe/$$name $(PARTITION_FINAL)/$$name || exit 1; \
done
endef

# TOP HAND-OFF
# The final layout, netlist and parasitics are copied where sign-off reads
# them, when their content differs. Both tops keep the design's name, rhc_top.
TOP_FINAL = build/rhc_top/final
TOP_NW_FINAL = build/rhc_top_nw/final
TOP_FILES = 6_final.def:rhc_top.def 6_final.gds:rhc_top.gds 6_final.v:rhc_top.v 6_final.spef:rhc_top.spef

define top_final_files
mkdir -p $(2)
for pair in $(TOP_FILES); do \
  source=$(call layout_results,$(1))/$${pair%%:*}; copy=$(2)/$${pair##*:}; \
  cmp -s $$source $$copy || cp $$source $$copy || exit 1; \
done
endef
layout_final_rhc_top = $(call top_final_files,rhc_top,$(TOP_FINAL))
layout_final_rhc_top_nw = $(call top_final_files,rhc_top_nw,$(TOP_NW_FINAL))

# REPORTS, CHECK AND PICTURE OF A PLACED LEVEL
.PHONY: $(call layout_targets,report) $(call layout_targets,check) $(call layout_targets,picture)
$(call layout_targets,report): layout-report-%:
	$(call layout_flow,$*) run RUN_SCRIPT=$(abspath flow/report_placement.tcl) RUN_LOG_NAME_STEM=3_place_report

# Constraints, legality and supplies of a placed level, in the layout tool.
.PHONY: $(call layout_targets,gate)
$(call layout_targets,gate): layout-gate-%:
	$(call layout_flow,$*) run RUN_SCRIPT=$(abspath flow/placement_checks.tcl) RUN_LOG_NAME_STEM=3_place_checks

$(call layout_targets,check): layout-check-%:
	python3 scripts/check_floorplan.py --config $(call layout_config,$*) $(addprefix --set ,$(layout_level_args_$*)) \
	  --level $* --def $(call layout_results,$*)/3_place.odb.def

layout-picture-rhc_stripe:
	IMAGE_LEFS="$(LAYOUT_LEFS)" IMAGE_DEF=$(call layout_results,rhc_stripe)/3_place.odb.def \
	  IMAGE_PNG=build/rhc_stripe/placed.png IMAGE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/image.tcl

layout-picture-rhc_top:
	IMAGE_LEFS="$(LAYOUT_TOP_LEFS)" IMAGE_DEF=$(call layout_results,rhc_top)/3_place.odb.def \
	  IMAGE_PNG=build/rhc_top/placed.png IMAGE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/image.tcl

# The partition's routed picture for the documents.
.PHONY: layout-pictures-rhc_stripe
layout-pictures-rhc_stripe:
	mkdir -p doc/images
	IMAGE_LEFS="$(LAYOUT_LEFS)" IMAGE_DEF=$(PARTITION_FINAL)/rhc_stripe.def \
	  IMAGE_PNG=doc/images/rhc_stripe_routed.png IMAGE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/image.tcl

# Each top's placed and routed pictures for the documents. The viewer leaves
# out cells narrower than a pixel, so each picture is drawn four times as wide
# and then scaled down.
top_final_dir_rhc_top = $(TOP_FINAL)
top_final_dir_rhc_top_nw = $(TOP_NW_FINAL)
.PHONY: $(addprefix layout-pictures-,$(LAYOUT_TOPS))
$(addprefix layout-pictures-,$(LAYOUT_TOPS)): layout-pictures-%:
	$(call layout_flow,$*) 3_place.odb.def
	mkdir -p doc/images build/$*
	for pair in $(call layout_results,$*)/3_place.odb.def:placed $(top_final_dir_$*)/rhc_top.def:routed; do \
	  IMAGE_LEFS="$(LAYOUT_TOP_LEFS)" IMAGE_DEF=$${pair%%:*} IMAGE_PNG=build/$*/$${pair##*:}_large.png \
	    IMAGE_WIDTH=4000 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl || exit 1; \
	  convert build/$*/$${pair##*:}_large.png -resize 1000x doc/images/$*_$${pair##*:}.png || exit 1; \
	done

# SPARE GROUP MAPS
# Each level's final layout drawn from its DEF by our own script: macros,
# logic cells, the spare groups and the reach around each group.
.PHONY: layout-spares-rhc_stripe layout-spares-rhc_top layout-spares-rhc_top_nw
layout-spares-rhc_stripe layout-spares-rhc_top: layout-spares-%:
	mkdir -p doc/images
	scripts/spare_map --level $* --def build/$*/final/$*.def --png doc/images/$*_spares.png --width 1000

layout-spares-rhc_top_nw:
	mkdir -p doc/images
	scripts/spare_map --level rhc_top --def $(TOP_NW_FINAL)/rhc_top.def --png doc/images/rhc_top_nw_spares.png --width 1000

# ECO OF THE TOP
# A change on the routed top is made from its spare cells and metal alone, as a
# second variant of the top's flow. scripts/eco_spares.py maps the change file
# (ECO_CHANGE, the new logic in the spares' kinds) onto the nearest free spares,
# takes any net that the layout already has, and writes the edits. A spare flop
# is already in a chain and on the tree. flow/rhc_top/eco_metal.tcl connects
# the spares and routes only the changed nets, up to Metal5, and the
# flow's final report and GDS steps finish it, without the forwarded clock
# trim, which would resize cells. It is done again when the start database, the
# change or the scripts change.
ECO_RESULTS = build/rhc_top/flow/results/ihp-sg13g2/rhc_top/eco
ECO_FINAL = build/eco/final
ECO_CHANGE ?= eco/dose_clamped.spares
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SPARE_REACH = 180
eco_flow = $(call layout_flow,rhc_top) FLOW_VARIANT=eco

.PHONY: layout-eco-rhc_top
layout-eco-rhc_top: layout-final-rhc_top
	mkdir -p $(ECO_RESULTS) $(ECO_FINAL)
	cat $(call layout_results,rhc_top)/6_final.odb $(TOP_FINAL)/rhc_top.v $(TOP_FINAL)/rhc_top.def $(ECO_CHANGE) \
	  flow/rhc_top/eco_metal.tcl scripts/eco_spares.py scripts/eco_cone.py | sha256sum > $(ECO_RESULTS)/inputs.new
	{ cmp -s $(ECO_RESULTS)/inputs.new $(ECO_RESULTS)/inputs.sha256 && [ -f $(ECO_RESULTS)/6_final.gds ]; } || { \
	  cp $(call layout_results,rhc_top)/6_final.odb $(ECO_RESULTS)/6_0_start.odb && \
	  cp $(call layout_results,rhc_top)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc && \
	  cp $(call layout_results,rhc_top)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	  python3 scripts/eco_spares.py --layout $(TOP_FINAL)/rhc_top.v --def $(TOP_FINAL)/rhc_top.def \
	    --liberty $(ECO_LIBERTY) --top rhc_top --change $(ECO_CHANGE) --reach $(SPARE_REACH) --top-layer Metal5 \
	    --out $(ECO_RESULTS)/eco_edits.tcl --report $(ECO_RESULTS)/eco_edits.txt && \
	  $(eco_flow) run RUN_SCRIPT=$(abspath flow/rhc_top/eco_metal.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_EDITS=$(abspath $(ECO_RESULTS)/eco_edits.tcl) ECO_BOTTOM_LAYER=Metal1 ECO_TOP_LAYER=Metal5 && \
	  $(eco_flow) PRE_FINAL_REPORT_TCL= do-6_report do-gds && \
	  mv $(ECO_RESULTS)/inputs.new $(ECO_RESULTS)/inputs.sha256; }
	for pair in $(TOP_FILES); do \
	  source=$(ECO_RESULTS)/$${pair%%:*}; copy=$(ECO_FINAL)/$${pair##*:}; \
	  cmp -s $$source $$copy || cp $$source $$copy || exit 1; \
	done
