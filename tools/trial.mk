# TRIAL SYNTHESIS
# Both levels are synthesized by the release's own script, run in a folder of
# the trial's where constraints/ holds the trial's SDC and views/ the release's
# PLL views. The script reads both by relative path, so the trial differs from
# the release only in its constraints.
TRIAL_SYNTH_FOLDER = $(TRIAL)/synth_folder

$(TRIAL_SYNTH_FOLDER)/views $(TRIAL_SYNTH_FOLDER)/constraints:
	mkdir -p $(TRIAL_SYNTH_FOLDER) $(TRIAL)/constraints
	ln -sfn $(abspath $(if $(filter %/views,$@),views,$(TRIAL)/constraints)) $@

define trial_synthesis
$(TRIAL)/$(1)/synth/$(1).v: $(TRIAL)/constraints/$(1).func.sdc | $(TRIAL_SYNTH_FOLDER)/views $(TRIAL_SYNTH_FOLDER)/constraints
$(TRIAL)/$(1)/synth/$(1).v: tools/synth.tcl \
  $(call design_files,$(1)) $(if $(filter rhc_top,$(1)),views/rhc_pll_slow.lib views/rhc_pll.lef)
	mkdir -p $$(@D)
	cd $(TRIAL_SYNTH_FOLDER) && $(GATESYN) $(abspath tools/synth.tcl) $(1) $$(abspath $$(@D)) \
	  $(abspath $(call design_files,$(1))) > $$(abspath $$(@D))/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; exit 1)
endef
$(foreach level,$(LEVELS),$(eval $(call trial_synthesis,$(level))))
