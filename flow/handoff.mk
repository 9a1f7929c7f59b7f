# HAND-OFF SOURCES
# The views are taken from the final databases, the partition's views and the
# sign-off folders as they stand, and no flow stage is started from here.
# Override these to hand off a copy of an earlier build.
HANDOFF ?= $(BUILD)/handoff
TOP_FINAL_DIR ?= $(BUILD)/dinard_corr/final
LINK_FINAL_DIR ?= $(BUILD)/corr_link/final
PARTITION_VIEWS ?= $(BUILD)/corr_link/views
TOP_SIGNOFF ?= $(BUILD)/signoff/dinard_corr
LINK_SIGNOFF ?= $(BUILD)/signoff/corr_link
CHECKS_DIR ?= $(abspath $(BUILD))/checks

HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
SIGNOFF_CORNER_slow = slow_1p08V_125C
SIGNOFF_CORNER_typ = typ_1p20V_25C
SIGNOFF_CORNER_fast = fast_1p32V_m40C

HANDOFF_SOURCES = $(TOP_FINAL_DIR)/final.odb $(TOP_FINAL_DIR)/final.gds $(TOP_FINAL_DIR)/final.v \
  $(LINK_FINAL_DIR)/final.gds $(LINK_FINAL_DIR)/final.v \
  $(PARTITION_VIEWS)/corr_link.lef $(foreach corner,$(HANDOFF_CORNERS),$(PARTITION_VIEWS)/corr_link_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef \
    $(LINK_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef) \
  flow/constraints/dinard_corr.sdc flow/constraints/corr_link.sdc

# Every view is remade when a source changes, and a missing source stops here.
$(HANDOFF)/sources.sig: FORCE
	$(call signature,$(HANDOFF_SOURCES))

# COPIES
# The SPEF of each corner is the one sign-off timed, with the corner's
# capacitance scale in its C_UNIT.
$(HANDOFF)/copied: $(HANDOFF)/sources.sig
	cp $(TOP_FINAL_DIR)/final.gds $(HANDOFF)/dinard_corr.gds
	cp $(TOP_FINAL_DIR)/final.v $(HANDOFF)/dinard_corr.v
	cp $(LINK_FINAL_DIR)/final.gds $(HANDOFF)/corr_link.gds
	cp $(LINK_FINAL_DIR)/final.v $(HANDOFF)/corr_link.v
	cp $(PARTITION_VIEWS)/corr_link.lef $(foreach corner,$(HANDOFF_CORNERS),$(PARTITION_VIEWS)/corr_link_$(corner).lib) \
	  $(HANDOFF)/
	$(foreach corner,$(HANDOFF_CORNERS),\
	  cp $(TOP_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef $(HANDOFF)/dinard_corr_$(corner).spef && \
	  cp $(LINK_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef $(HANDOFF)/corr_link_$(corner).spef &&) true
	touch $@

# TOP ABSTRACT
$(HANDOFF)/dinard_corr.lef: $(HANDOFF)/sources.sig flow/scripts/abstract_lef.tcl
	@mkdir -p $(HANDOFF)/logs
	$(MAKE) --no-print-directory -f flow/stage.mk DESIGN_CONFIG=$(abspath flow/dinard_corr/config.mk) \
	  STAGE_SCRIPT=$(abspath flow/scripts/abstract_lef.tcl) BUILD_DIR=$(abspath $(HANDOFF)) \
	  ABSTRACT_DB=$(abspath $(TOP_FINAL_DIR)/final.odb) VIEW_NAME=dinard_corr stage 2>&1 | tee $(HANDOFF)/logs/lef.log
	@test -s $@

# CONSTRAINTS
# Each level's SDC is read once per mode on the hand-off netlist with its
# parasitics, and written out with the mode and port references resolved.
# $(call handoff_sdc,DESIGN,MODE)
define handoff_sdc
	@mkdir -p $(HANDOFF)/logs
	DESIGN_NAME=$(1) MODE=$(2) HANDOFF=$(abspath $(HANDOFF)) SDC_SOURCE=$(abspath flow/constraints/$(1).sdc) \
	  OUTPUT=$(abspath $(HANDOFF))/$(1)_$(2).sdc \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/handoff_sdc.tcl 2>&1 | tee $(HANDOFF)/logs/sdc_$(1)_$(2).log
	@test -s $(HANDOFF)/$(1)_$(2).sdc
endef

$(HANDOFF)/dinard_corr_%.sdc: $(HANDOFF)/copied scripts/handoff_sdc.tcl
	$(call handoff_sdc,dinard_corr,$*)

$(HANDOFF)/corr_link_%.sdc: $(HANDOFF)/copied scripts/handoff_sdc.tcl
	$(call handoff_sdc,corr_link,$*)

HANDOFF_VIEWS = $(HANDOFF)/copied $(HANDOFF)/dinard_corr.lef \
  $(foreach design,dinard_corr corr_link,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(design)_$(mode).sdc))

.PHONY: handoff handoff-views handoff-negative
handoff: handoff-views handoff-readback handoff-bist
handoff-views: $(HANDOFF_VIEWS)
handoff-negative: handoff-readback-negative handoff-bist-negative

# READ-BACK
# Each view is read in a fresh session, and the timing views must give the
# worst slacks of the sign-off runs.
READBACK = $(PYTHON_EXE) scripts/readback.py --top-signoff $(TOP_SIGNOFF) --link-signoff $(LINK_SIGNOFF)

.PHONY: handoff-readback handoff-readback-negative
handoff-readback: handoff-views
	@mkdir -p $(HANDOFF)/logs
	$(READBACK) --handoff $(HANDOFF) --scratch $(CHECKS_DIR)/readback | tee $(HANDOFF)/logs/readback.log

# A copy of the hand-off with the shift constraints as the top's func SDC,
# a partition pin renamed in its abstract and the partition's fast SPEF cut
# short must fail on each.
READBACK_BAD = $(CHECKS_DIR)/readback_negative/handoff

handoff-readback-negative: handoff-views
	rm -rf $(READBACK_BAD) && mkdir -p $(READBACK_BAD)
	ln -s $(abspath $(HANDOFF))/*.* $(READBACK_BAD)/
	rm $(READBACK_BAD)/dinard_corr_func.sdc $(READBACK_BAD)/corr_link.lef $(READBACK_BAD)/corr_link_fast.spef
	cp $(HANDOFF)/dinard_corr_shift.sdc $(READBACK_BAD)/dinard_corr_func.sdc
	sed 's/^\(  PIN\|  END\) bist_start$$/\1 bist_begin/' $(HANDOFF)/corr_link.lef > $(READBACK_BAD)/corr_link.lef
	head -c 5000000 $(HANDOFF)/corr_link_fast.spef > $(READBACK_BAD)/corr_link_fast.spef
	! $(READBACK) --handoff $(READBACK_BAD) --scratch $(CHECKS_DIR)/readback_negative/scratch \
	  | tee $(CHECKS_DIR)/readback_negative/readback.log
	grep -q "^FAIL timing dinard_corr func slow setup" $(CHECKS_DIR)/readback_negative/readback.log
	grep -q "^FAIL pins corr_link" $(CHECKS_DIR)/readback_negative/readback.log
	grep -q "^FAIL timing corr_link func fast setup unreadable" $(CHECKS_DIR)/readback_negative/readback.log

# MEMORY BIST
# March C- from the TEST register on the hand-off netlists, once clean and
# once with a stuck bit in each macro in turn.
.PHONY: handoff-bist handoff-bist-negative
handoff-bist: $(HANDOFF)/copied
	@mkdir -p $(HANDOFF)/logs
	python3 scripts/bist_final.py --top-netlist $(HANDOFF)/dinard_corr.v --link-netlist $(HANDOFF)/corr_link.v \
	  --scratch $(CHECKS_DIR)/bist | tee $(HANDOFF)/logs/bist.log

# A stuck bit in link 2's dump memory during the clean run must fail it.
BIST_BAD = $(CHECKS_DIR)/bist_negative

handoff-bist-negative: $(HANDOFF)/copied
	rm -rf $(BIST_BAD) && mkdir -p $(BIST_BAD)/tests/cases
	cp tests/cases/bist.stim tests/cases/bist.res tests/cases/bist_fault.stim tests/cases/bist_fault.res \
	  $(BIST_BAD)/tests/cases/
	sed -i '0,/^W 00c/s//F u_link2.u_dump_mem 2a 11 1\n&/' $(BIST_BAD)/tests/cases/bist.stim
	! python3 scripts/bist_final.py --top-netlist $(HANDOFF)/dinard_corr.v --link-netlist $(HANDOFF)/corr_link.v \
	  --scratch $(BIST_BAD) --build $(CHECKS_DIR)/bist/obj --root $(BIST_BAD) | tee $(BIST_BAD)/bist.log
	grep -q "^FAIL bist: .*dump memory 2" $(BIST_BAD)/bist.log
