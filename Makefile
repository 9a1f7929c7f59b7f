FLOW_HOME ?= /opt/orfs/flow
# Every stage runs at a fixed thread count, so that a rebuild repeats it
# exactly. CI runs three jobs side by side at 4 threads each.
NUM_CORES ?= 8
BUILD = build
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
export FLOW_HOME NUM_CORES

.PHONY: all FORCE
all: link-place

# A stage is redone only when its signature changes: the hash of its scripts,
# settings and input database, rewritten only when it differs.
# $(call signature,FILES)
define signature
	@mkdir -p $(@D)
	@{ echo "NUM_CORES=$(NUM_CORES)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

include flow/synth.mk
include flow/corr_link/stages.mk
-include flow/dinard_corr/stages.mk
include flow/handoff.mk
include scripts/checks.mk

# CI
# The bench, coverage and mutants of both levels run beside the flow part,
# and the clock-gate, case and CANCEL rise checks after them.
# signoff exits non-zero on a failed check that is not on the pending list.
.PHONY: ci ci-function-link ci-function-top
ci:
	$(MAKE) -j3 NUM_CORES=4 ci-function-link ci-function-top ci-flow
	$(MAKE) NUM_CORES=4 check-gates check-cases check-cancel-rise

FUNCTION_CHECKS = lock,design,bench,coverage,mutants

ci-function-link:
	@mkdir -p $(BUILD)/logs
	signoff run signoff/corr_link.toml --only $(FUNCTION_CHECKS) -j $(NUM_CORES) \
	  --out $(BUILD)/signoff/corr_link.function | tee $(BUILD)/logs/function_link.log

ci-function-top:
	@mkdir -p $(BUILD)/logs
	signoff run signoff/dinard_corr.toml --only $(FUNCTION_CHECKS) -j $(NUM_CORES) \
	  --out $(BUILD)/signoff/dinard_corr.function | tee $(BUILD)/logs/function_top.log

# Synthesis of both levels, the partition placed and held to its floorplan,
# and both levels' constraints judged early by sign-off.
.PHONY: ci-flow early-link early-top
ci-flow: check-floorplan check-floorplan-negative check-floorplan-top check-floorplan-top-negative early-link early-top

early-link: $(LINK_DIR)/place.odb
	signoff run signoff/corr_link.toml --early $< | tee $(LINK_DIR)/logs/early.log
	tail -1 $(LINK_DIR)/logs/early.log | grep -q "^SIGNOFF PARTIAL "

early-top: $(TOP_SYNTH)/1_2_yosys.v
	@mkdir -p $(TOP_SYNTH)/logs
	signoff run signoff/dinard_corr.toml --early $< | tee $(TOP_SYNTH)/logs/early.log
	tail -1 $(TOP_SYNTH)/logs/early.log | grep -q "^SIGNOFF PARTIAL "

# SIGN-OFF
# Every level is built to GDS and signed off. The partition is built first,
# because the top reads its final views; its sign-off run then goes on beside
# the top's flow. Each step is a make of its own, so that the views are
# written from the partition's final database, which a make that starts
# without it would not see. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
.PHONY: signoff
signoff:
	$(MAKE) link-final
	$(MAKE) link-views
	$(MAKE) -j2 signoff-link top-final
	$(MAKE) signoff-top
	$(MAKE) own-checks
