# The release's top, laid out from the trial's netlist and constraints around
# the partition views named by TRIAL_PARTITION_VIEWS.
TRIAL_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../build/trial_6154)
TRIAL_PARTITION_VIEWS ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../build/rhc_stripe/final)
export WORK_HOME = $(TRIAL_DIR)/rhc_top/flow
export SYNTH_NETLIST_FILES = $(TRIAL_DIR)/rhc_top/synth/rhc_top.v
export SDC_FILE = $(TRIAL_DIR)/constraints/rhc_top.flow.sdc
PARTITION_VIEWS = $(TRIAL_PARTITION_VIEWS)

include $(dir $(lastword $(MAKEFILE_LIST)))../rhc_top/config.mk
