# The release's partition, laid out from the trial's netlist and constraints.
TRIAL_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../build/trial_6154)
export WORK_HOME = $(TRIAL_DIR)/rhc_stripe/flow
export SYNTH_NETLIST_FILES = $(TRIAL_DIR)/rhc_stripe/synth/rhc_stripe.v
export SDC_FILE = $(TRIAL_DIR)/constraints/rhc_stripe.flow.sdc

include $(dir $(lastword $(MAKEFILE_LIST)))../rhc_stripe/config.mk
