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
equivalence: build/rhc_stripe/eqcheck/verdict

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

.PHONY: clean
clean:
	rm -rf build/*
