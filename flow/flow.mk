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
# The two-bank grade's levels are variants b2 of the partition's and the top's
# flows, each from its own netlist and constraints and with its flow folder
# under build/LEVEL. The b2 partition takes the bank macro of its design
# description, and the b2 top the b2 partition's views.
layout_design_rhc_top_nw = rhc_top
layout_design_rhc_stripe_b2 = rhc_stripe
layout_design_rhc_top_b2 = rhc_top
layout_design = $(or $(layout_design_$(1)),$(1))
layout_variant = $(if $(filter rhc_top_nw,$(1)),nw,$(if $(filter $(GRADE_LEVELS),$(1)),b2,base))
layout_source = $(if $(filter rhc_top_nw,$(1)),rhc_top,$(1))
layout_partition = $(if $(filter $(GRADE_LEVELS),$(1)),rhc_stripe_b2,rhc_stripe)
layout_level_args_rhc_top_nw = FLOW_VARIANT=nw NOTCH_CORNER=nw
grade_level_args = FLOW_VARIANT=b2 WORK_HOME=$(abspath build/$(1)/flow) SYNTH_NETLIST_FILES=$(abspath $(call synth_netlist,$(1))) \
  SDC_FILE=$(abspath $(call layout_sdc,$(1)))
layout_level_args_rhc_stripe_b2 = $(call grade_level_args,rhc_stripe_b2) SRAM=$(call bank_macro,rhc_stripe_b2)
layout_level_args_rhc_top_b2 = $(call grade_level_args,rhc_top_b2) PARTITION_VIEWS=$(abspath build/rhc_stripe_b2/final) \
  TRIM_SIGNOFF_CONFIG=signoff/rhc_top_b2.toml

layout_config = $(abspath flow/$(call layout_design,$(1))/config.mk)
layout_results = build/$(call layout_source,$(1))/flow/results/ihp-sg13g2/$(call layout_design,$(1))/$(call layout_variant,$(1))
layout_inputs = -o $(abspath $(call layout_results,$(1)))/1_2_yosys.v -o $(abspath $(call layout_results,$(1)))/1_2_yosys.sdc
layout_flow = $(FLOW_MAKE) DESIGN_CONFIG=$(call layout_config,$(1)) $(layout_level_args_$(1)) $(FLOW_TOOL_ARGS) \
  $(call layout_inputs,$(1))

# A stage's DEF is written by a second call, because the flow lists its
# databases when it starts.
layout_stage = $(call layout_flow,$(1)) $(2) && $(call layout_flow,$(1)) $(3).odb.def

# The level's own SRAM macro: a partition's bank macro, a top's shot buffer
# macro. A top also reads its partition's views.
layout_sram = $(if $(filter rhc_top,$(call layout_design,$(1))),$(SHOT_BUFFER_MACRO),$(call bank_macro,$(1)))
layout_lefs = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(call layout_sram,$(1)).lef
layout_top_lefs = $(call layout_lefs,$(1)) build/$(call layout_partition,$(1))/final/rhc_stripe.lef views/rhc_pll.lef
top_views = build/$(1)/final/rhc_stripe.lef build/$(1)/final/rhc_stripe_slow.lib \
  build/$(1)/final/rhc_stripe_fast.lib views/rhc_pll.lef views/rhc_pll_slow.lib views/rhc_pll_fast.lib
LAYOUT_TOP_VIEWS = $(call top_views,rhc_stripe)

LAYOUT_LEVELS = rhc_stripe rhc_top rhc_top_nw $(GRADE_LEVELS)
LAYOUT_TOPS = rhc_top rhc_top_nw rhc_top_b2
LAYOUT_PARTITIONS = rhc_stripe rhc_stripe_b2
layout_targets = $(addprefix layout-$(1)-,$(LAYOUT_LEVELS))

# The layout's constraints, chosen as in flow/common.mk.
layout_sdc = $(firstword $(wildcard constraints/$(call layout_source,$(1)).flow.sdc) \
  constraints/$(call layout_source,$(1)).func.sdc)

# Settings read by a level's floorplan and by every stage after it. A change
# in their content removes the floorplan, which the flow then redoes with all
# that follows. The partition keeps every hook and setting at this stage.
layout_settings_rhc_stripe = flow/common.mk flow/*.tcl flow/rhc_stripe/* scripts/floorplan_outline.py scripts/spare_cover
layout_settings_rhc_top = flow/common.mk flow/rhc_top/config.mk flow/rhc_top/floorplan.tcl \
  flow/rhc_top/io.tcl flow/rhc_top/lead_room.tcl flow/rhc_top/global_place.tcl flow/rhc_top/input_region.tcl flow/rhc_top/clock_root.tcl flow/rhc_top/pdn.tcl flow/rhc_top/analog_supply.tcl \
  flow/rows.tcl flow/tracks.tcl flow/fastroute.tcl flow/capture_regions.tcl flow/capture_placement.tcl flow/scan_swap.tcl \
  flow/scan_stitch.tcl flow/spare_cells.tcl flow/spare_stitch.tcl scripts/spare_cover scripts/floorplan_outline.py $(LAYOUT_TOP_VIEWS)
layout_settings_rhc_top_nw = $(layout_settings_rhc_top)
layout_settings_rhc_stripe_b2 = $(layout_settings_rhc_stripe)
layout_settings_rhc_top_b2 = $(filter-out $(LAYOUT_TOP_VIEWS),$(layout_settings_rhc_top)) $(call top_views,rhc_stripe_b2)

# Hooks of the top's later stages, as stage:file,file. A change in their
# content removes that stage's database alone.
layout_later_stages_rhc_top = \
  4_1_cts.odb:flow/post_cts.tcl,flow/macro_clocks.tcl,flow/rhc_top/clock_tree.tcl,flow/rhc_top/clock_arrivals.tcl \
  5_1_grt.odb:flow/rhc_top/global_route.tcl,flow/rhc_top/partition_diodes.tcl \
  6_1_fill.odb:flow/rhc_top/lead_trim.tcl,flow/rhc_top/lead_trim_corner.tcl,flow/rhc_top/clock_arrivals.tcl
layout_later_stages_rhc_top_nw = $(layout_later_stages_rhc_top)
layout_later_stages_rhc_top_b2 = $(layout_later_stages_rhc_top)

define layout_sources
layout-inputs-$(1): $(call synth_netlist,$(call layout_source,$(1))) $(call sdc_sources,$(call layout_sdc,$(1))) scripts/inline_sdc
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_sources,$(level))))

# The tops start from their partition's hand-off views, made when missing.
define layout_top_sources
layout-inputs-$(1): $(call top_views,$(call layout_partition,$(1))) build/$(call layout_partition,$(1))/final/rhc_stripe.gds
endef
$(foreach level,$(LAYOUT_TOPS),$(eval $(call layout_top_sources,$(level))))
$(foreach level,$(LAYOUT_PARTITIONS),$(addprefix build/$(level)/final/,rhc_stripe.lef rhc_stripe_slow.lib rhc_stripe_fast.lib rhc_stripe.gds)):
	$(MAKE) --no-print-directory layout-final-$(patsubst build/%/final/,%,$(dir $@))

.PHONY: $(call layout_targets,inputs)
$(call layout_targets,inputs): layout-inputs-%:
	mkdir -p $(call layout_results,$*)
	scripts/inline_sdc $(call layout_sdc,$*) --out $(call layout_results,$*)/layout.sdc
	for pair in $(call synth_netlist,$(call layout_source,$*)):1_2_yosys.v \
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
  $(FLOW_HOME)/platforms/ihp-sg13g2/gds/$(call layout_sram,$(1)).gds \
  $(if $(filter $(LAYOUT_TOPS),$(1)),build/$(call layout_partition,$(1))/final/rhc_stripe.gds)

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

unit_area_liberty = $(if $(filter $(LAYOUT_TOPS),$(1)),--liberty build/$(call layout_partition,$(1))/final/rhc_stripe_typ.lib \
  --liberty views/rhc_pll_typ.lib)
$(call layout_targets,area): layout-area-%:
	python3 scripts/unit_area.py $(call layout_results,$*)/6_final.v --compare $(UNIT_AREA_COMPARE) \
	  $(call unit_area_liberty,$*) | tee $(call layout_results,$*)/area_by_unit.txt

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
layout_view_inputs = flow/abstract.tcl scripts/inline_sdc $(call sdc_sources,$(call layout_sdc,$(1))) \
  $(if $(filter $(LAYOUT_TOPS),$(1)),$(call top_views,$(call layout_partition,$(1))) \
    build/$(call layout_partition,$(1))/final/rhc_stripe_typ.lib views/rhc_pll_typ.lib)

define layout_final_views
cat $(call layout_results,$(1))/6_final.odb $(call layout_view_inputs,$(1)) | sha256sum > $(call layout_results,$(1))/views.new
cmp -s $(call layout_results,$(1))/views.new $(call layout_results,$(1))/views.sha256 || \
  { $(MAKE) --no-print-directory layout-views-$(1) ABSTRACT_SOURCE=6_final && \
    mv $(call layout_results,$(1))/views.new $(call layout_results,$(1))/views.sha256; }
endef

.PHONY: $(call layout_targets,abstract)
$(call layout_targets,abstract): layout-abstract-%: layout-final-%
	$(call layout_final_views,$*)

# PARTITION HAND-OFF
# After finishing, the files that sign-off and the top read are copied to
# build/LEVEL/final when their content differs, so that nothing downstream
# is redone for an unchanged layout. The partition's abstract and timing views
# are written from sign-off's own extraction of the final DEF (its parasitics
# check, run alone), by the script that writes the hand-off views, so that the
# top's layout and sign-off time the partitions as an integrator will. They are
# written again when the DEF, the partition's constraints or sign-off
# configuration, or the view scripts change. Both partitions keep the design's
# name, rhc_stripe, in their files.
PARTITION_FINAL = build/rhc_stripe/final
PARTITION_B2_FINAL = build/rhc_stripe_b2/final
PARTITION_FILES = 6_final.def:rhc_stripe.def 6_final.gds:rhc_stripe.gds 6_final.v:rhc_stripe.v \
  6_final.sdc:rhc_stripe.sdc 6_final.spef:rhc_stripe.spef
PARTITION_VIEW_FILES = rhc_stripe.lef $(foreach corner,$(VIEW_CORNERS),rhc_stripe_$(corner).lib)
partition_view_inputs = build/$(1)/final/rhc_stripe.def $(call sdc_sources,$(call layout_sdc,$(1))) constraints/rhc_stripe.shift.sdc \
  signoff/$(1).toml signoff/$(1).limits.toml signoff/rhc_stripe.common.toml designs/$(1).json \
  scripts/level_views scripts/level_views.tcl scripts/handoff_views.py scripts/layout_files.py

# The views of partition $(1), in the set of own checks $(2).
define partition_final
mkdir -p build/$(1)/final build/$(1)/views
for pair in $(PARTITION_FILES); do \
  source=$(call layout_results,$(1))/$${pair%%:*}; copy=build/$(1)/final/$${pair##*:}; \
  cmp -s $$source $$copy || cp $$source $$copy || exit 1; \
done
cat $(call partition_view_inputs,$(1)) | sha256sum > build/$(1)/views/inputs.new
{ cmp -s build/$(1)/views/inputs.new build/$(1)/views/inputs.sha256 && \
    [ -f build/$(1)/views/rhc_stripe/rhc_stripe_fast.lib ]; } || \
  { $(SIGNOFF) run signoff/$(1).toml --only parasitics --out build/signoff/extraction_$(1) -j $(TOOL_THREADS) && \
    scripts/level_views --level rhc_stripe --variant $(2) --database $(call layout_results,$(1))/6_final.odb \
      --def build/$(1)/final/rhc_stripe.def --signoff build/signoff/extraction_$(1) \
      --views build/$(1)/views --work build/$(1)/views/work $(own_check_tool) && \
    mv build/$(1)/views/inputs.new build/$(1)/views/inputs.sha256; }
for name in $(PARTITION_VIEW_FILES); do \
  cmp -s build/$(1)/views/rhc_stripe/$$name build/$(1)/final/$$name || \
    cp build/$(1)/views/rhc_stripe/$$name build/$(1)/final/$$name || exit 1; \
done
endef
layout_final_rhc_stripe = $(call partition_final,rhc_stripe,base)
layout_final_rhc_stripe_b2 = $(call partition_final,rhc_stripe_b2,b2)

# TOP HAND-OFF
# The final layout, netlist and parasitics are copied where sign-off reads
# them, when their content differs. Every top keeps the design's name, rhc_top.
TOP_FINAL = build/rhc_top/final
TOP_NW_FINAL = build/rhc_top_nw/final
TOP_B2_FINAL = build/rhc_top_b2/final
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
layout_final_rhc_top_b2 = $(call top_final_files,rhc_top_b2,$(TOP_B2_FINAL))

# REPORTS, CHECK AND PICTURE OF A PLACED LEVEL
.PHONY: $(call layout_targets,report) $(call layout_targets,check) $(call layout_targets,picture)
$(call layout_targets,report): layout-report-%:
	$(call layout_flow,$*) run RUN_SCRIPT=$(abspath flow/report_placement.tcl) RUN_LOG_NAME_STEM=3_place_report

# Constraints, legality and supplies of a placed level, in the layout tool.
.PHONY: $(call layout_targets,gate)
$(call layout_targets,gate): layout-gate-%:
	$(call layout_flow,$*) run RUN_SCRIPT=$(abspath flow/placement_checks.tcl) RUN_LOG_NAME_STEM=3_place_checks

# The placed netlist without its scan outputs, for the equivalence check.
.PHONY: $(call layout_targets,netlist)
$(call layout_targets,netlist): layout-netlist-%:
	$(call layout_flow,$*) run RUN_SCRIPT=$(abspath flow/placed_netlist.tcl) RUN_LOG_NAME_STEM=3_place_netlist

$(call layout_targets,check): layout-check-%:
	python3 scripts/check_floorplan.py --config $(call layout_config,$*) $(addprefix --set ,$(layout_level_args_$*)) \
	  --level $* --def $(call layout_results,$*)/3_place.odb.def

layout_picture_lefs = $(if $(filter $(LAYOUT_TOPS),$(1)),$(call layout_top_lefs,$(1)),$(call layout_lefs,$(1)))
$(call layout_targets,picture): layout-picture-%:
	IMAGE_LEFS="$(call layout_picture_lefs,$*)" IMAGE_DEF=$(call layout_results,$*)/3_place.odb.def \
	  IMAGE_PNG=build/$*/placed.png IMAGE_WIDTH=$(if $(filter $(LAYOUT_TOPS),$*),1200,1000) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/image.tcl

# Each partition's routed picture for the documents.
.PHONY: $(addprefix layout-pictures-,$(LAYOUT_PARTITIONS))
$(addprefix layout-pictures-,$(LAYOUT_PARTITIONS)): layout-pictures-%:
	mkdir -p doc/images
	IMAGE_LEFS="$(call layout_lefs,$*)" IMAGE_DEF=build/$*/final/rhc_stripe.def \
	  IMAGE_PNG=doc/images/$*_routed.png IMAGE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/image.tcl

# Each top's placed and routed pictures for the documents. The viewer leaves
# out cells narrower than a pixel, so each picture is drawn four times as wide
# and then scaled down.
top_final_dir_rhc_top = $(TOP_FINAL)
top_final_dir_rhc_top_nw = $(TOP_NW_FINAL)
top_final_dir_rhc_top_b2 = $(TOP_B2_FINAL)
.PHONY: $(addprefix layout-pictures-,$(LAYOUT_TOPS))
$(addprefix layout-pictures-,$(LAYOUT_TOPS)): layout-pictures-%:
	$(call layout_flow,$*) 3_place.odb.def
	mkdir -p doc/images build/$*
	for pair in $(call layout_results,$*)/3_place.odb.def:placed $(top_final_dir_$*)/rhc_top.def:routed; do \
	  IMAGE_LEFS="$(call layout_top_lefs,$*)" IMAGE_DEF=$${pair%%:*} IMAGE_PNG=build/$*/$${pair##*:}_large.png \
	    IMAGE_WIDTH=4000 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl || exit 1; \
	  convert build/$*/$${pair##*:}_large.png -resize 1000x doc/images/$*_$${pair##*:}.png || exit 1; \
	done

# SPARE GROUP MAPS
# Each level's final layout drawn from its DEF by our own script: macros,
# logic cells, the spare groups and the reach around each group.
spare_map_final_rhc_top_nw = $(TOP_NW_FINAL)
.PHONY: $(call layout_targets,spares)
$(call layout_targets,spares): layout-spares-%:
	mkdir -p doc/images
	scripts/spare_map --level $(call layout_design,$*) --variant $(call layout_variant,$*) \
	  --def $(or $(spare_map_final_$*),build/$*/final)/$(call layout_design,$*).def --png doc/images/$*_spares.png --width 1000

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
