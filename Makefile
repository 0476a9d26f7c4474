SHELL := /bin/bash
.DEFAULT_GOAL := help
PYTHON ?= python3
LEVELS := rhc_stripe rhc_top

# GRADES
# The two-bank grade's levels, rhc_stripe_b2 and rhc_top_b2, are release 1.6's
# design at the defines of their own design descriptions. A define that a
# description leaves out takes the RTL's default, the four-bank grade's. A
# stripe holds 1,024 words, shared out over its bank macros, and the shot
# buffer keeps its four 256x64 macros in both grades.
GRADE_LEVELS := rhc_stripe_b2 rhc_top_b2
design_top = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' designs/$(1).json)
design_define = $(shell python3 -c 'import json, sys; print((json.load(open(sys.argv[1])).get("defines") or {}).get(sys.argv[2], sys.argv[3]))' \
  designs/$(1).json $(2) $(3))
bank_macro = RM_IHPSG13_1P_$(if $(filter 1,$(call design_define,$(1),RHC_TWO_BANKS,0)),512,256)x64_c2_bm_bist
SHOT_BUFFER_MACRO = RM_IHPSG13_1P_256x64_c2_bm_bist

include tools/tools.mk
include tools/scan.mk
include flow/flow.mk
include scripts/own_checks.mk

.PHONY: help
help:
	@echo "make ci        checks run on every landing"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"
	@echo "make views     hand-off views of both levels under build/handoff, and of the"
	@echo "               derivative top with the notch at the north-west under build/handoff_nw"
	@echo "make views-b2  hand-off views of the two-bank grade's levels under build/handoff_b2"

# MODEL AND VECTORS
.PHONY: model-test cases pll-views
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/make_cases.py

pll-views:
	$(PYTHON) views/make_pll_views.py

# SYNTHESIS
.PHONY: synth
synth: $(SYNTH_NETLISTS)

# FUNCTION
# Lock, design description and bench of each level.
.PHONY: bench bench-b2 $(addprefix bench-,$(LEVELS) $(GRADE_LEVELS))
bench: $(addprefix bench-,$(LEVELS))
bench-b2: $(addprefix bench-,$(GRADE_LEVELS))

$(addprefix bench-,$(LEVELS) $(GRADE_LEVELS)): bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out build/signoff/bench_$* $(SIGNOFF_ARGS)

# The same with coverage and mutants, as CI runs it.
.PHONY: verify verify-b2 $(addprefix verify-,$(LEVELS) $(GRADE_LEVELS))
verify: $(addprefix verify-,$(LEVELS))
verify-b2: $(addprefix verify-,$(GRADE_LEVELS))

$(addprefix verify-,$(LEVELS) $(GRADE_LEVELS)): verify-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants --out build/signoff/verify_$* $(SIGNOFF_ARGS)

# CONSTRAINTS BEFORE ROUTING
.PHONY: early $(addprefix early-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))

early-rhc_stripe: layout-place-rhc_stripe
	$(SIGNOFF) run signoff/rhc_stripe.toml --early $(call layout_results,rhc_stripe)/3_place.odb.def --out build/signoff/early_rhc_stripe $(SIGNOFF_ARGS)

early-rhc_top: build/rhc_top/synth/rhc_top.v
	$(SIGNOFF) run signoff/rhc_top.toml --early build/rhc_top/synth/rhc_top.v --out build/signoff/early_rhc_top $(SIGNOFF_ARGS)

# The derivative top has the same netlist and constraints under its own limits.
early-rhc_top_nw: build/rhc_top/synth/rhc_top.v
	$(SIGNOFF) run signoff/rhc_top_nw.toml --early build/rhc_top/synth/rhc_top.v --out build/signoff/early_rhc_top_nw \
	  $(SIGNOFF_ARGS)

# The two-bank grade's partition on its placement, and its top on its netlist.
early-rhc_stripe_b2: layout-place-rhc_stripe_b2
	$(SIGNOFF) run signoff/rhc_stripe_b2.toml --early $(call layout_results,rhc_stripe_b2)/3_place.odb.def \
	  --out build/signoff/early_rhc_stripe_b2 $(SIGNOFF_ARGS)

early-rhc_top_b2: build/rhc_top_b2/synth/rhc_top.v
	$(SIGNOFF) run signoff/rhc_top_b2.toml --early build/rhc_top_b2/synth/rhc_top.v --out build/signoff/early_rhc_top_b2 \
	  $(SIGNOFF_ARGS)

# EQUIVALENCE
.PHONY: equivalence
equivalence: $(addprefix equivalence-,$(EQUIVALENCE_LEVELS))

# CONTINUOUS INTEGRATION
# The partition is carried through global placement,
# which fails on an unconstrained endpoint, an unmatched constraint, an
# illegal macro or an unconnected supply; its placed netlist is then proved
# equal to the RTL, with scan_en held at 0. The partition is then finished, so that both tops can be placed
# from its views and held to their floorplan targets (pin sides, partition
# and macro places and orientations, channels, PLL halo). The bench, coverage and mutant checks of both levels run side by
# side, each eight simulations at a time, because most of their time goes into
# building the simulations, which keep few cores busy. Their verdicts do not
# depend on these counts, and each level's output stays in one piece. The
# two-bank grade's levels follow by the same steps, its partition through the
# same placement gate. The stand-in proof for the two-bank top's mutant 14,
# which signoff/pending lists, runs after their mutant checks.
CI_SIGNOFF_ARGS ?= -j 8

.PHONY: ci
ci:
	scripts/ci_steps \
	  "model tests=$(MAKE) model-test" \
	  "model vectors unchanged=$(MAKE) cases && git diff --exit-code tests/cases" \
	  "bench, coverage and mutants of both levels=$(MAKE) -j 2 --output-sync=target verify SIGNOFF_ARGS='$(CI_SIGNOFF_ARGS)'" \
	  "bench, coverage and mutants of the two-bank levels=$(MAKE) -j 2 --output-sync=target verify-b2 SIGNOFF_ARGS='$(CI_SIGNOFF_ARGS)'" \
  "proof that the two-bank top's mutant 14 changes no output=$(MAKE) lane-mutant-proof" \
	  "synthesis=$(MAKE) synth $(SYNTH_NETLISTS_B2)" \
	  "partition placement=$(MAKE) layout-place-rhc_stripe" \
	  "placement gate=$(MAKE) layout-gate-rhc_stripe" \
	  "floorplan targets=$(MAKE) layout-check-rhc_stripe" \
	  "partition layout and views=$(MAKE) layout-final-rhc_stripe" \
	  "placement of both tops=$(MAKE) layout-place-rhc_top layout-place-rhc_top_nw" \
	  "floorplan targets of both tops=$(MAKE) layout-check-rhc_top && $(MAKE) layout-check-rhc_top_nw" \
	  "equivalence of the placed partition=$(MAKE) equivalence-rhc_stripe" \
	  "early rhc_stripe=$(MAKE) early-rhc_stripe" \
	  "early rhc_top=$(MAKE) early-rhc_top" \
	  "early rhc_top_nw=$(MAKE) early-rhc_top_nw" \
	  "two-bank partition placement and floorplan targets=$(MAKE) layout-place-rhc_stripe_b2 && $(MAKE) layout-check-rhc_stripe_b2" \
	  "two-bank placement gate=$(MAKE) layout-gate-rhc_stripe_b2" \
	  "equivalence of the placed two-bank partition=$(MAKE) equivalence-rhc_stripe_b2" \
	  "two-bank partition layout and views=$(MAKE) layout-final-rhc_stripe_b2" \
	  "two-bank top placement and floorplan targets=$(MAKE) layout-place-rhc_top_b2 && $(MAKE) layout-check-rhc_top_b2" \
	  "early rhc_stripe_b2=$(MAKE) early-rhc_stripe_b2" \
	  "early rhc_top_b2=$(MAKE) early-rhc_top_b2"

# SIGN-OFF OF EVERY LEVEL
# From a clean checkout: synthesis, both layouts to GDS, the whole sign-off of
# the partition and then of the top, and the project's own checks, for release
# 1.6's three levels and then the two-bank grade's two. Every step runs and the
# summary line counts the failures.
.PHONY: signoff
signoff:
	scripts/ci_steps \
	  "synthesis=$(MAKE) synth" \
	  "partition layout=$(MAKE) layout-final-rhc_stripe" \
	  "partition sign-off=$(SIGNOFF) run signoff/rhc_stripe.toml $(SIGNOFF_ARGS)" \
	  "top layout=$(MAKE) layout-final-rhc_top" \
	  "top sign-off=$(SIGNOFF) run signoff/rhc_top.toml $(SIGNOFF_ARGS)" \
	  "own checks=$(MAKE) own-checks" \
	  "scan shift=$(MAKE) scan-shift-sim" \
	  "reset X check=$(MAKE) reset-xcheck reset-xcheck-rhc_top" \
	  "clock gates and macro accesses=$(MAKE) activity-check" \
	  "resets on held state=$(MAKE) reset-reach" \
	  "derivative top layout=$(MAKE) layout-final-rhc_top_nw" \
	  "derivative top sign-off=$(SIGNOFF) run signoff/rhc_top_nw.toml $(SIGNOFF_ARGS)" \
	  "derivative top own checks=$(MAKE) own-checks-nw" \
	  "derivative top scan shift=$(MAKE) scan-shift-sim-rhc_top_nw" \
	  "derivative top reset X check=$(MAKE) reset-xcheck-rhc_top_nw" \
	  "two-bank synthesis=$(MAKE) $(SYNTH_NETLISTS_B2)" \
	  "two-bank partition layout=$(MAKE) layout-final-rhc_stripe_b2" \
	  "two-bank partition sign-off=$(SIGNOFF) run signoff/rhc_stripe_b2.toml $(SIGNOFF_ARGS)" \
	  "two-bank top layout=$(MAKE) layout-final-rhc_top_b2" \
	  "two-bank top sign-off=$(SIGNOFF) run signoff/rhc_top_b2.toml $(SIGNOFF_ARGS)" \
  "two-bank top's mutant 14 proved=$(MAKE) lane-mutant-proof" \
	  "two-bank own checks=$(MAKE) own-checks-b2" \
	  "two-bank top scan shift=$(MAKE) scan-shift-sim-rhc_top_b2" \
	  "two-bank top reset X check=$(MAKE) reset-xcheck-rhc_top_b2" \
	  "two-bank clock gates and macro accesses=$(MAKE) activity-check-b2"

# EARLIER RELEASES
# A release is rebuilt from its recorded commit in a worktree of its own under
# build/releases, where that commit's make signoff runs with its own limits,
# bench and scripts: make release RELEASE=1.2. Release 1.1's make signoff also
# rebuilds release 1.0, on which its ECO stands. Release 1.2 is the 137.5 MHz
# part, release 1.3 its 162.5 MHz grade without spare cells, release 1.4
# the grade with spare groups and the metal-only ECO of STATUS[4], release 1.5
# the grade with STATUS[4] in the RTL and the derivative top rhc_top_nw,
# release 1.6 the same grade after area recovery.
RELEASE_COMMIT_1.0 = e3583ca
RELEASE_COMMIT_1.1 = 2cfcf59
RELEASE_COMMIT_1.2 = df0028d
RELEASE_COMMIT_1.3 = 8399745
RELEASE_COMMIT_1.4 = 0ceebcf
RELEASE_COMMIT_1.5 = eaec2cc
RELEASE_COMMIT_1.6 = 7369a85
RELEASE ?= 1.2
RELEASE_TREE = build/releases/$(RELEASE)

.PHONY: release release-views
release:
	@test -n "$(RELEASE_COMMIT_$(RELEASE))" || { echo "no recorded commit for release $(RELEASE)"; exit 1; }
	git worktree remove --force $(RELEASE_TREE) 2> /dev/null || rm -rf $(RELEASE_TREE)
	git worktree prune
	git worktree add --detach $(RELEASE_TREE) $(RELEASE_COMMIT_$(RELEASE))
	mkdir -p $(RELEASE_TREE)/build
	$(MAKE) -C $(RELEASE_TREE) signoff SIGNOFF_ARGS="$(SIGNOFF_ARGS)"

# The hand-off views of a rebuilt release, by that commit's make views.
release-views:
	$(MAKE) -C $(RELEASE_TREE) views

# ECO STAGE
# A change asked for as an ECO on the routed top is a patch to the RTL, bench
# and model, which is applied to a copy of the sources under build/eco/src.
# Release 1.4's change, eco/dose_clamped.patch, is folded into the sources
# from release 1.5, so no patch is named by default; release 1.4 with its ECO
# is rebuilt by make release RELEASE=1.4, from its own commit.
# The model's vectors are made again in the copy. The copy is made again when
# the content of the patch or of any copied file changes. Name the patch and
# the changed registers: make layout-eco-rhc_top ECO_PATCH=eco/NAME.patch
# ECO_REGISTERS='u_name\.register\[[0-9]\]\$$.*'.
ECO = build/eco
ECO_PATCH ?=
ECO_SOURCE = $(ECO)/src
ECO_COPIED = rtl tb model tests views

.PHONY: eco-source eco-source-stamp
eco-source: $(ECO_SOURCE)/applied

eco-source-stamp:
	@test -n "$(ECO_PATCH)" || { echo "ECO_PATCH names no patch"; exit 1; }
	scripts/stage_hash.sh $(ECO)/source.sha256 $(ECO_PATCH) \
	  $$(find $(ECO_COPIED) -type f ! -name '*.pyc' | LC_ALL=C sort)

$(ECO)/source.sha256: eco-source-stamp

$(ECO_SOURCE)/applied: $(ECO)/source.sha256
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	tar -cf - --exclude='*.pyc' --exclude=__pycache__ $(ECO_COPIED) | tar -xf - -C $(ECO_SOURCE)
	patch -p1 --no-backup-if-mismatch --forward -d $(ECO_SOURCE) < $(ECO_PATCH)
	cd $(ECO_SOURCE) && $(PYTHON) model/make_cases.py > /dev/null
	touch $@

# POWER BREAKDOWN
# Each level's power by class and by unit, and a map of its power density,
# from the whole sign-off run of that level (its workload run at the typical
# corner). The top's partitions count with the partition's own sign-off figure
# and the PLL with the figure that the top's configuration states, as sign-off
# counts them. POWER_BEFORE names the sign-off folder of an earlier release
# (holding rhc_stripe and rhc_top), whose tables are then compared.
POWER_OUT ?= build/power
POWER_BEFORE ?=
POWER_MAP_MAX = 200
POWER_RUN ?= the current build
POWER_PLL_MW = 4.8
power_figure = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(1)/report.json)
power_compare = $(if $(POWER_BEFORE),--compare $(POWER_BEFORE)/$(1)/power/instances.tsv $(POWER_BEFORE)/$(1)/layout/final.v)
power_top_blocks = --liberty $(PARTITION_FINAL)/rhc_stripe_typ.lib --liberty views/rhc_pll_typ.lib \
  --block rhc_stripe=$(call power_figure,build/signoff/rhc_stripe) --block rhc_pll=$(POWER_PLL_MW) \
  $(if $(POWER_BEFORE),--compare-block rhc_stripe=$(call power_figure,$(POWER_BEFORE)/rhc_stripe))

.PHONY: power-report
power-report:
	mkdir -p $(POWER_OUT)
	python3 scripts/power_breakdown.py build/signoff/rhc_stripe/power/instances.tsv build/signoff/rhc_stripe/layout/final.v \
	  $(call power_compare,rhc_stripe) --csv $(POWER_OUT)/rhc_stripe.csv > $(POWER_OUT)/rhc_stripe.rst
	python3 scripts/power_breakdown.py build/signoff/rhc_top/power/instances.tsv build/signoff/rhc_top/layout/final.v \
	  $(power_top_blocks) $(call power_compare,rhc_top) --csv $(POWER_OUT)/rhc_top.csv > $(POWER_OUT)/rhc_top.rst
	python3 scripts/power_map.py build/signoff/rhc_stripe/power/instances.tsv $(PARTITION_FINAL)/rhc_stripe.def \
	  --max $(POWER_MAP_MAX) --title "rhc_stripe power density, $(POWER_RUN)" -o $(POWER_OUT)/rhc_stripe_power.png
	python3 scripts/power_map.py build/signoff/rhc_top/power/instances.tsv $(TOP_FINAL)/rhc_top.def \
	  --lef $(PARTITION_FINAL)/rhc_stripe.lef --lef views/rhc_pll.lef \
	  --max $(POWER_MAP_MAX) --title "rhc_top power density, $(POWER_RUN)" -o $(POWER_OUT)/rhc_top_power.png

# HAND-OFF VIEWS
# Each level's GDS, LEF, netlist, Liberty and SPEF for each corner, and the SDC
# of each mode, with the PLL's views, the partition's budgets and the flat
# timing reports, under build/handoff with a list of every file. Each SDC is
# handed off as one file, with the files that it sources written in. The top's
# abstract keeps the notch free of obstructions, so that the shot formatter can
# be placed there. The integrator's check then reads each level's views on
# their own.
# The views are written after the whole sign-off of each level, from its routed
# database with sign-off's SPEF of each corner, and carry sign-off's netlist and
# SPEF. The partition's abstract and Liberty must equal those that the top's
# layout and sign-off read, which were written the same way before the top's
# layout.
# The core clock starts inside the top, so its functional Liberty gets the arcs
# of the shot ports, related to the forwarded clocks, measured on the routed
# database with the same SPEF. A shift-mode Liberty times the scan ports from
# scan_clk.
# Release 1.4 handed off the ECO's top; from release 1.5 its change is in the
# RTL, and the top handed off is the base layout again.
# Another set of levels is handed off by naming its levels and set, the folders
# of their databases, layouts and sign-off runs, and output folders of its own
# (HANDOFF, HANDOFF_WORK, HANDOFF_CHECK, HANDOFF_VARIANT, and HANDOFF_STRIPE_*
# and HANDOFF_TOP_* for the LEVEL, DATABASE, LAYOUT and SIGNOFF of each).
HANDOFF ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_CHECK ?= build/handoff_check
HANDOFF_VARIANT ?= base
HANDOFF_STRIPE_LEVEL ?= rhc_stripe
HANDOFF_STRIPE_DATABASE ?= $(call layout_results,rhc_stripe)/6_final.odb
HANDOFF_STRIPE_LAYOUT ?= $(PARTITION_FINAL)
HANDOFF_STRIPE_SIGNOFF ?= build/signoff/rhc_stripe
HANDOFF_TOP_LEVEL ?= rhc_top
HANDOFF_TOP_DATABASE ?= $(call layout_results,rhc_top)/6_final.odb
HANDOFF_TOP_LAYOUT ?= $(TOP_FINAL)
HANDOFF_TOP_SIGNOFF ?= build/signoff/rhc_top

HANDOFF_MODES = func shift
# A mode's constraints of a level, or the module's own where the level shares them
handoff_sdc = $(firstword $(wildcard constraints/$(call layout_source,$(1)).$(2).sdc) constraints/$(3).$(2).sdc)
HANDOFF_PLL_FILES = views/rhc_pll.lef $(foreach corner,$(VIEW_CORNERS),views/rhc_pll_$(corner).lib) views/rhc_pll_model.sv
handoff_tool = --work $(HANDOFF_WORK) --variant $(HANDOFF_VARIANT) $(own_check_tool)

.PHONY: views views-b2 handoff-views handoff-views-nw handoff-check
views: handoff-views handoff-views-nw

# The derivative top's hand-off is a set of its own, with the same partition.
handoff-views-nw:
	$(MAKE) --no-print-directory handoff-views HANDOFF=build/handoff_nw HANDOFF_WORK=build/handoff_nw_work \
	  HANDOFF_CHECK=build/handoff_nw_check HANDOFF_TOP_LEVEL=rhc_top_nw \
	  HANDOFF_TOP_DATABASE=$(call layout_results,rhc_top_nw)/6_final.odb HANDOFF_TOP_LAYOUT=$(TOP_NW_FINAL) \
	  HANDOFF_TOP_SIGNOFF=build/signoff/rhc_top_nw

# The two-bank grade's hand-off is a set of its own, both levels with it.
views-b2:
	$(MAKE) --no-print-directory handoff-views HANDOFF=build/handoff_b2 HANDOFF_WORK=build/handoff_b2_work \
	  HANDOFF_CHECK=build/handoff_b2_check HANDOFF_VARIANT=b2 HANDOFF_STRIPE_LEVEL=rhc_stripe_b2 \
	  HANDOFF_STRIPE_DATABASE=$(call layout_results,rhc_stripe_b2)/6_final.odb \
	  HANDOFF_STRIPE_LAYOUT=$(PARTITION_B2_FINAL) HANDOFF_STRIPE_SIGNOFF=build/signoff/rhc_stripe_b2 \
	  HANDOFF_TOP_LEVEL=rhc_top_b2 HANDOFF_TOP_DATABASE=$(call layout_results,rhc_top_b2)/6_final.odb \
	  HANDOFF_TOP_LAYOUT=$(TOP_B2_FINAL) HANDOFF_TOP_SIGNOFF=build/signoff/rhc_top_b2

handoff-views: layout-final-$(HANDOFF_STRIPE_LEVEL) layout-final-$(HANDOFF_TOP_LEVEL)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/rhc_stripe $(HANDOFF)/rhc_top $(HANDOFF)/rhc_pll
	cp $(HANDOFF_STRIPE_LAYOUT)/rhc_stripe.gds $(HANDOFF)/rhc_stripe/
	cp $(HANDOFF_TOP_LAYOUT)/rhc_top.gds $(HANDOFF)/rhc_top/
	$(foreach mode,$(HANDOFF_MODES),scripts/inline_sdc $(call handoff_sdc,$(HANDOFF_STRIPE_LEVEL),$(mode),rhc_stripe) \
	  --out $(HANDOFF)/rhc_stripe/rhc_stripe.$(mode).sdc && \
	  scripts/inline_sdc $(call handoff_sdc,$(HANDOFF_TOP_LEVEL),$(mode),rhc_top) --out $(HANDOFF)/rhc_top/rhc_top.$(mode).sdc && ) true
	cp $(HANDOFF_PLL_FILES) $(HANDOFF)/rhc_pll/
	scripts/level_views --level rhc_stripe --database $(HANDOFF_STRIPE_DATABASE) \
	  --def $(HANDOFF_STRIPE_LAYOUT)/rhc_stripe.def --signoff $(HANDOFF_STRIPE_SIGNOFF) --views $(HANDOFF) $(handoff_tool)
	for name in $(PARTITION_VIEW_FILES); do \
	  cmp $(HANDOFF)/rhc_stripe/$$name $(HANDOFF_STRIPE_LAYOUT)/$$name || \
	    { echo "FAIL the top's layout read another $$name than the one handed off"; exit 1; }; \
	done
	scripts/level_views --level rhc_top --database $(HANDOFF_TOP_DATABASE) \
	  --def $(HANDOFF_TOP_LAYOUT)/rhc_top.def --signoff $(HANDOFF_TOP_SIGNOFF) --views $(HANDOFF) $(handoff_tool)
	scripts/abstract_outline --def $(HANDOFF_TOP_LAYOUT)/rhc_top.def --lef $(HANDOFF)/rhc_top/rhc_top.lef
	scripts/clock_pin_arcs --views $(HANDOFF) --database $(HANDOFF_TOP_DATABASE) \
	  --def $(HANDOFF_TOP_LAYOUT)/rhc_top.def --signoff $(HANDOFF_TOP_SIGNOFF) $(handoff_tool)
	scripts/handoff_budgets --views $(HANDOFF) $(handoff_tool)
	scripts/handoff_flat_timing --views $(HANDOFF) $(handoff_tool)
	scripts/handoff_manifest $(HANDOFF)
	$(MAKE) --no-print-directory handoff-check

# Each level's LEF, Liberty and SDC in a session of their own at each corner,
# against the level's sign-off netlist with sign-off's parasitics. Both levels
# run, and the target fails if either failed.
handoff-check:
	status=0; \
	scripts/handoff_check --level rhc_top --views $(HANDOFF) --def $(HANDOFF_TOP_LAYOUT)/rhc_top.def \
	  --signoff $(HANDOFF_TOP_SIGNOFF) --out $(HANDOFF_CHECK)/rhc_top --variant $(HANDOFF_VARIANT) $(own_check_tool) \
	  || status=1; \
	scripts/handoff_check --level rhc_stripe --views $(HANDOFF) --def $(HANDOFF_STRIPE_LAYOUT)/rhc_stripe.def \
	  --signoff $(HANDOFF_STRIPE_SIGNOFF) --out $(HANDOFF_CHECK)/rhc_stripe --variant $(HANDOFF_VARIANT) $(own_check_tool) \
	  || status=1; \
	exit $$status

.PHONY: clean
clean:
	rm -rf build/*
