# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
SIGNOFF ?= signoff
TOOL_THREADS ?= 4

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
STDCELL_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB := $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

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
flow_netlist_args = SYNTH_NETLIST_FILES=$(abspath build/$(1)/synth/$(1).v)

# SYNTHESIS
SYNTH_NETLISTS := build/rhc_stripe/synth/rhc_stripe.v build/rhc_top/synth/rhc_top.v

# Each netlist depends on a stamp of its inputs' content, which is rewritten
# only when that content changes, so a touched but unchanged file redoes nothing.
# Each stamp has a recipe of its own, so that make reads its date after the
# recipe ran; one shared rule left the partition a call behind.
synth_inputs_rhc_stripe = tools/synth.tcl designs/rhc_stripe.json $(wildcard rtl/*.svh) constraints/rhc_stripe.func.sdc \
  $(call design_files,rhc_stripe)
synth_inputs_rhc_top = tools/synth.tcl designs/rhc_top.json $(wildcard rtl/*.svh) constraints/rhc_top.func.sdc constraints/rhc_top.period.sdc views/rhc_pll_slow.lib views/rhc_pll.lef \
  $(call design_files,rhc_top)

.PHONY: synth-stamps
synth-stamps: build/rhc_stripe/synth/inputs.sha256 build/rhc_top/synth/inputs.sha256

build/rhc_stripe/synth/inputs.sha256: FORCE
	scripts/stage_hash.sh $@ $(synth_inputs_rhc_stripe)

build/rhc_top/synth/inputs.sha256: FORCE
	scripts/stage_hash.sh $@ $(synth_inputs_rhc_top)

.PHONY: FORCE
FORCE:

build/rhc_stripe/synth/rhc_stripe.v: build/rhc_stripe/synth/inputs.sha256
	mkdir -p $(@D)
	SYNTH_DEFINES="$(call design_defines,rhc_stripe)" $(GATESYN) tools/synth.tcl rhc_stripe $(@D) $(call design_files,rhc_stripe) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

build/rhc_top/synth/rhc_top.v: build/rhc_top/synth/inputs.sha256
	mkdir -p $(@D)
	SYNTH_DEFINES="$(call design_defines,rhc_top)" $(GATESYN) tools/synth.tcl rhc_top $(@D) $(call design_files,rhc_top) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

# An ECO's top, from the patched copy of the RTL, by the same script.
eco_design_files = $(addprefix build/eco/src/,$(call design_files,rhc_top))
synth_inputs_eco = tools/synth.tcl constraints/rhc_top.func.sdc constraints/rhc_top.period.sdc views/rhc_pll_slow.lib views/rhc_pll.lef

build/eco/synth/inputs.sha256: eco-source
	scripts/stage_hash.sh $@ $(synth_inputs_eco) $(eco_design_files)

build/eco/synth/rhc_top.v: build/eco/synth/inputs.sha256
	mkdir -p $(@D)
	SYNTH_DEFINES="$(call design_defines,rhc_top)" $(GATESYN) tools/synth.tcl rhc_top $(@D) $(eco_design_files) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

# EQUIVALENCE
EQUIVALENCE_VERDICTS := build/rhc_stripe/eqcheck/verdict
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs in in/. Only exit 0 passes.
build/rhc_stripe/eqcheck/verdict: build/rhc_stripe/synth/rhc_stripe.v tools/eqcheck.yaml
	rm -rf $(@D)
	mkdir -p $(@D)/in $(@D)/out
	$(GATESYN) ref --top rhc_stripe -I rtl --lib $(STDCELL_SLOW_LIB) --lib $(SRAM_SLOW_LIB) --findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $(call design_files,rhc_stripe) > $(@D)/out/ref.log 2>&1
	cp build/rhc_stripe/synth/rhc_stripe.v $(@D)/in/netlist.v
	cp -r build/rhc_stripe/synth/stages $(@D)/in/stages
	sed -e "s|@TOP@|rhc_stripe|" -e "s|@LIBS@|'$(STDCELL_SLOW_LIB)', '$(SRAM_SLOW_LIB)'|" -e "s|@CLOCKS@|'clk'|" tools/eqcheck.yaml > $(@D)/job.yaml
	cd "$$(readlink -f $(@D))" && $(EQCHECK) --config job.yaml > out/run.log 2>&1; status=$$?; tail -1 out/run.log; exit $$status
	tail -1 $(@D)/out/run.log > $@

# SIGN-OFF
SIGNOFF_ARGS ?= -j $(TOOL_THREADS)
signoff_early = $(SIGNOFF) run signoff/$(1).toml --early build/$(1)/synth/$(1).v $(SIGNOFF_ARGS)
signoff_config_check = $(SIGNOFF) run signoff/$(1).toml --only lock,design --out build/signoff_cfg/$(1) $(SIGNOFF_ARGS)
signoff_full = $(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_ARGS)

# SIMULATION
POPPY_SIM = $(POPPY) sim
