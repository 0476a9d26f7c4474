SHELL := /bin/bash
.DEFAULT_GOAL := help
PYTHON ?= python3
LEVELS := rhc_stripe rhc_top

include tools/tools.mk
include tools/scan.mk
include flow/flow.mk
include scripts/own_checks.mk

.PHONY: help
help:
	@echo "make ci        checks run on every landing"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"
	@echo "make views     hand-off views of both levels under build/handoff"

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
.PHONY: bench $(addprefix bench-,$(LEVELS))
bench: $(addprefix bench-,$(LEVELS))

$(addprefix bench-,$(LEVELS)): bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out build/signoff/bench_$* $(SIGNOFF_ARGS)

# The same with coverage and mutants, as CI runs it.
.PHONY: verify $(addprefix verify-,$(LEVELS))
verify: $(addprefix verify-,$(LEVELS))

$(addprefix verify-,$(LEVELS)): verify-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants --out build/signoff/verify_$* $(SIGNOFF_ARGS)

# CONSTRAINTS BEFORE ROUTING
.PHONY: early $(addprefix early-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))

early-rhc_stripe: layout-place-rhc_stripe
	$(SIGNOFF) run signoff/rhc_stripe.toml --early $(call layout_results,rhc_stripe)/3_place.odb.def --out build/signoff/early_rhc_stripe $(SIGNOFF_ARGS)

early-rhc_top: build/rhc_top/synth/rhc_top.v
	$(SIGNOFF) run signoff/rhc_top.toml --early build/rhc_top/synth/rhc_top.v --out build/signoff/early_rhc_top $(SIGNOFF_ARGS)

# EQUIVALENCE
.PHONY: equivalence
equivalence: $(EQUIVALENCE_VERDICTS)

# CONTINUOUS INTEGRATION
# The partition is carried through global placement, which fails on an
# unconstrained endpoint, an unmatched constraint, an illegal macro or an
# unconnected supply; its netlist is then proved equal to the RTL.
.PHONY: ci
ci:
	scripts/ci_steps \
	  "model tests=$(MAKE) model-test" \
	  "model vectors unchanged=$(MAKE) cases && git diff --exit-code tests/cases" \
	  "bench, coverage and mutants rhc_stripe=$(MAKE) verify-rhc_stripe" \
	  "bench, coverage and mutants rhc_top=$(MAKE) verify-rhc_top" \
	  "synthesis=$(MAKE) synth" \
	  "partition placement=$(MAKE) layout-place-rhc_stripe" \
	  "placement gate=$(MAKE) layout-gate-rhc_stripe" \
	  "floorplan targets=$(MAKE) layout-check-rhc_stripe" \
	  "equivalence=$(MAKE) equivalence" \
	  "early rhc_stripe=$(MAKE) early-rhc_stripe" \
	  "early rhc_top=$(MAKE) early-rhc_top"

# SIGN-OFF OF EVERY LEVEL
# From a clean checkout: synthesis, both layouts to GDS, the whole sign-off of
# the partition and then of the top, and the project's own checks. Every step
# runs and the summary line counts the failures.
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
	  "reset X check=$(MAKE) reset-xcheck"

# HAND-OFF VIEWS
# GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of both levels.
HANDOFF = build/handoff
TOP_VIEW_CORNERS = slow typ fast

.PHONY: views layout-views-rhc_top
layout-views-rhc_top: layout-final-rhc_top
	for corner in $(TOP_VIEW_CORNERS); do \
	  $(call layout_flow,rhc_top) run RUN_SCRIPT=$(abspath flow/abstract.tcl) \
	    RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner ABSTRACT_SOURCE=6_final || exit 1; \
	done

views: layout-final-rhc_stripe layout-views-rhc_top
	mkdir -p $(HANDOFF)/rhc_stripe $(HANDOFF)/rhc_top
	cp build/rhc_stripe/final/rhc_stripe.gds build/rhc_stripe/final/rhc_stripe.lef \
	  build/rhc_stripe/final/rhc_stripe.v build/rhc_stripe/final/rhc_stripe.spef \
	  build/rhc_stripe/final/rhc_stripe_slow.lib build/rhc_stripe/final/rhc_stripe_typ.lib \
	  build/rhc_stripe/final/rhc_stripe_fast.lib \
	  constraints/rhc_stripe.func.sdc constraints/rhc_stripe.shift.sdc $(HANDOFF)/rhc_stripe/
	cp build/rhc_top/final/rhc_top.gds build/rhc_top/final/rhc_top.v build/rhc_top/final/rhc_top.spef \
	  $(call layout_results,rhc_top)/rhc_top.lef \
	  $(foreach corner,$(TOP_VIEW_CORNERS),$(call layout_results,rhc_top)/rhc_top_$(corner).lib) \
	  constraints/rhc_top.func.sdc constraints/rhc_top.shift.sdc $(HANDOFF)/rhc_top/
	cp views/rhc_pll.lef views/rhc_pll_slow.lib views/rhc_pll_typ.lib views/rhc_pll_fast.lib \
	  views/rhc_pll_model.sv $(HANDOFF)/rhc_top/
	ls -l $(HANDOFF)/*

.PHONY: clean
clean:
	rm -rf build/*
