NUM_CORES ?= 8
include $(DESIGN_CONFIG)
include $(FLOW_HOME)/scripts/variables.mk

.PHONY: stage
stage:
	$(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(STAGE_SCRIPT)
