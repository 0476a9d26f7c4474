# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
SIGNOFF ?= signoff
TOOL_THREADS ?= 4

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
STDCELL_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The RTL of a level, as its design description lists it, and the defines
# that the description gives, which synthesis takes as the benches do.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
design_defines = $(shell python3 -c 'import json, sys; print(" ".join(f"{k}={v}" for k, v in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' designs/$(1).json)

# LAYOUT
# The stock flow runs on the place-and-route tool and starts from our netlist.
# Options of the place-and-route tool's own, beyond OpenROAD's, that the
# layout's scripts take from these variables: the top's global route kept to
# the tracks, and the detailed route of the ECO and of the forwarded clock
# trim's rounds with their changed nets first, without timing, and antennas
# cured by metal alone.
LAYOUT_TOOL_OPTIONS = GLOBAL_ROUTE_TOOL_ARGS=-keep_to_tracks ECO_FIRST_NETS_OPTION=-first_nets \
  ECO_DETAILED_ROUTE_TOOL_ARGS="-no_timing -bridge_antennas"
FLOW_TOOL_ARGS = OPENROAD_EXE=$(shell command -v $(LAYPNR)) $(LAYOUT_TOOL_OPTIONS)

# SYNTHESIS
# Release 1.6's levels and the two-bank grade's, each from its design
# description: module, RTL, defines and functional constraints, with every
# constraint file that they source. A partition reads its bank macro, a top
# the shot buffer's macro and the PLL.
synth_netlist = build/$(1)/synth/$(call design_top,$(1)).v
SYNTH_NETLISTS := build/rhc_stripe/synth/rhc_stripe.v build/rhc_top/synth/rhc_top.v
SYNTH_NETLISTS_B2 = $(foreach level,$(GRADE_LEVELS),$(call synth_netlist,$(level)))
SYNTH_SOURCE = ^source \[file join \[file dirname \[file normalize \[info script\]\]\] \(.*\)\]$$
sdc_sources = $(1) $(foreach name,$(shell sed -n 's/$(SYNTH_SOURCE)/\1/p' $(1)),$(call sdc_sources,$(dir $(1))$(name)))
synth_macros = $(if $(filter rhc_top,$(call design_top,$(1))),$(SHOT_BUFFER_MACRO),$(call bank_macro,$(1)))
synth_block_views = $(if $(filter rhc_top,$(call design_top,$(1))),views/rhc_pll_slow.lib views/rhc_pll.lef)
synth_inputs = tools/synth.tcl designs/$(1).json $(wildcard rtl/*.svh) $(call sdc_sources,constraints/$(1).func.sdc) \
  $(call synth_block_views,$(1)) $(call design_files,$(1))
synth_run = SYNTH_DEFINES="$(call design_defines,$(1))" SYNTH_SDC=constraints/$(1).func.sdc SYNTH_MACROS="$(call synth_macros,$(1))" \
  $(GATESYN) tools/synth.tcl $(call design_top,$(1)) $(2) $(3) > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)

# Each netlist depends on a stamp of its inputs' content, which is rewritten
# only when that content changes, so a touched but unchanged file redoes nothing.
# Each stamp has a recipe of its own, so that make reads its date after the
# recipe ran; one shared rule left the partition a call behind.
define synth_level
build/$(1)/synth/inputs.sha256: FORCE
	scripts/stage_hash.sh $$@ $$(call synth_inputs,$(1))

$(call synth_netlist,$(1)): build/$(1)/synth/inputs.sha256
	mkdir -p $$(@D)
	$$(call synth_run,$(1),$$(@D),$$(call design_files,$(1)))
endef
$(foreach level,$(LEVELS) $(GRADE_LEVELS),$(eval $(call synth_level,$(level))))

.PHONY: synth-stamps
synth-stamps: $(foreach level,$(LEVELS) $(GRADE_LEVELS),build/$(level)/synth/inputs.sha256)

.PHONY: FORCE
FORCE:

# An ECO's top, from the patched copy of the RTL, by the same script.
eco_design_files = $(addprefix build/eco/src/,$(call design_files,rhc_top))
synth_inputs_eco = tools/synth.tcl $(call sdc_sources,constraints/rhc_top.func.sdc) views/rhc_pll_slow.lib views/rhc_pll.lef

build/eco/synth/inputs.sha256: eco-source
	scripts/stage_hash.sh $@ $(synth_inputs_eco) $(eco_design_files)

build/eco/synth/rhc_top.v: build/eco/synth/inputs.sha256
	mkdir -p $(@D)
	$(call synth_run,rhc_top,$(@D),$(eco_design_files))

# EQUIVALENCE
# Each partition's placed netlist, the last that continuous integration
# builds, against its RTL at its description's defines. scan_en is held at 0,
# and the scan outputs, which the RTL ties off, are taken off both sides. The
# checker refuses paths through links and inputs in its own folder, so it runs
# in the real build folder with its inputs in in/. Only exit 0 passes. The
# check runs again on every call, after the placement and its netlist are
# brought up to date.
EQUIVALENCE_LEVELS := rhc_stripe rhc_stripe_b2
bank_slow_lib = $(PLATFORM_DIR)/lib/$(call bank_macro,$(1))_slow_1p08V_125C.lib

define equivalence_level
.PHONY: equivalence-$(1)
equivalence-$(1):
	$$(MAKE) --no-print-directory layout-place-$(1) layout-netlist-$(1)
	rm -rf build/$(1)/eqcheck
	mkdir -p build/$(1)/eqcheck/in build/$(1)/eqcheck/out
	$$(GATESYN) ref --top rhc_stripe -I rtl $$(addprefix -D ,$$(call design_defines,$(1))) --lib $$(STDCELL_SLOW_LIB) \
	  --lib $$(call bank_slow_lib,$(1)) --remove-port scan_out --findings build/$(1)/eqcheck/in/ref.findings \
	  -o build/$(1)/eqcheck/in/ref.v $$(call design_files,$(1)) > build/$(1)/eqcheck/out/ref.log 2>&1
	cp $$(call layout_results,$(1))/3_place.v build/$(1)/eqcheck/in/netlist.v
	cp -r build/$(1)/synth/stages build/$(1)/eqcheck/in/stages
	sed -e "s|@TOP@|rhc_stripe|" -e "s|@LIBS@|'$$(STDCELL_SLOW_LIB)', '$$(call bank_slow_lib,$(1))'|" -e "s|@CLOCKS@|'clk'|" \
	  tools/eqcheck.yaml > build/$(1)/eqcheck/job.yaml
	cd "$$$$(readlink -f build/$(1)/eqcheck)" && $$(EQCHECK) --config job.yaml > out/run.log 2>&1; status=$$$$?; \
	  tail -1 out/run.log; exit $$$$status
endef
$(foreach level,$(EQUIVALENCE_LEVELS),$(eval $(call equivalence_level,$(level))))

# STENCIL LANE MUTANT
# The stand-in for sign-off's proof that mutant 14 of the two-bank top, bit 0
# of the stencil lane's low partial product inverted, changes no output, which
# signoff/pending lists. A copy of the lane's RTL with that bit inverted is
# synthesized, and the checker proves the netlist against the mutated copy and
# against the lane's RTL as it stands, each from a reference written without
# optimisation; both must pass, so the two RTLs agree at the lane's result,
# its only output. LANE_MUTANT_BIT inverts another bit, as the negative case:
# bit 8 reaches the result, and the second proof then fails.
LANE_MUTANT_BIT ?= 0
LANE_MUTANT_DIR = build/lane_mutant
lane_mutant_job = sed -e "s|@GOLDEN@|$(1)|g" -e "s|@NAME@|$(2)|" -e "s|@LIB@|$(STDCELL_SLOW_LIB)|" tools/eqcheck_lane.yaml \
  > $(LANE_MUTANT_DIR)/$(2).yaml

.PHONY: lane-mutant-proof
lane-mutant-proof:
	rm -rf $(LANE_MUTANT_DIR)
	mkdir -p $(LANE_MUTANT_DIR)/in $(LANE_MUTANT_DIR)/out
	scripts/lane_mutant --bit $(LANE_MUTANT_BIT) rtl/rhc_stencil_lane.sv $(LANE_MUTANT_DIR)/mutant.sv
	$(GATESYN) ref --top rhc_stencil_lane --lib $(STDCELL_SLOW_LIB) -o $(LANE_MUTANT_DIR)/in/lane.v \
	  rtl/rhc_stencil_lane.sv > $(LANE_MUTANT_DIR)/out/ref_lane.log 2>&1
	$(GATESYN) ref --top rhc_stencil_lane --lib $(STDCELL_SLOW_LIB) -o $(LANE_MUTANT_DIR)/in/mutant.v \
	  $(LANE_MUTANT_DIR)/mutant.sv > $(LANE_MUTANT_DIR)/out/ref_mutant.log 2>&1
	$(GATESYN) --top rhc_stencil_lane --lib $(STDCELL_SLOW_LIB) --same-polarity --stages $(LANE_MUTANT_DIR)/in/stages \
	  -o $(LANE_MUTANT_DIR)/in/netlist.v $(LANE_MUTANT_DIR)/mutant.sv > $(LANE_MUTANT_DIR)/out/synth.log 2>&1
	$(call lane_mutant_job,in/mutant.v,netlist_to_mutant)
	$(call lane_mutant_job,in/lane.v,netlist_to_lane)
	cd "$$(readlink -f $(LANE_MUTANT_DIR))" && status=0 && \
	  for job in netlist_to_mutant netlist_to_lane; do \
	    $(EQCHECK) --config $$job.yaml > out/$$job.run.log 2>&1 || status=1; \
	    echo "$$job: $$(grep -o 'Verdict: .*(exit [0-9]*)' out/$$job.run.log || echo 'no verdict')"; \
	  done; exit $$status

# SIGN-OFF
SIGNOFF_ARGS ?= -j $(TOOL_THREADS)
signoff_early = $(SIGNOFF) run signoff/$(1).toml --early build/$(1)/synth/$(1).v $(SIGNOFF_ARGS)
signoff_config_check = $(SIGNOFF) run signoff/$(1).toml --only lock,design --out build/signoff_cfg/$(1) $(SIGNOFF_ARGS)
signoff_full = $(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_ARGS)

# SIMULATION
POPPY_SIM = $(POPPY) sim
