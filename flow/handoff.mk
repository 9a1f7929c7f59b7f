# HAND-OFF VIEWS
# Everything chip integration takes, gathered from the final databases of both
# levels: GDS, abstracts, the partition's Liberty per corner, netlists with
# their parasitics, and the constraints by mode.
HANDOFF = $(BUILD)/handoff

$(HANDOFF)/dinard_corr.lef: $(TOP_FINAL)/final.odb
	@mkdir -p $(HANDOFF)/logs
	$(MAKE) --no-print-directory -f flow/stage.mk DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	  STAGE_SCRIPT=$(abspath flow/scripts/abstract_lef.tcl) BUILD_DIR=$(abspath $(HANDOFF)) \
	  ABSTRACT_DB=$(abspath $<) VIEW_NAME=dinard_corr stage 2>&1 | tee $(HANDOFF)/logs/lef.log

.PHONY: handoff
handoff: $(HANDOFF)/dinard_corr.lef $(TOP_FINAL)/final.gds $(LINK_VIEWS)
	cp $(TOP_FINAL)/final.gds $(HANDOFF)/dinard_corr.gds
	cp $(TOP_FINAL)/final.v $(HANDOFF)/dinard_corr.v
	cp $(TOP_FINAL)/final.spef $(HANDOFF)/dinard_corr.spef
	cp $(LINK_DIR)/final/final.gds $(HANDOFF)/corr_link.gds
	cp $(LINK_DIR)/final/final.v $(HANDOFF)/corr_link.v
	cp $(LINK_DIR)/final/final.spef $(HANDOFF)/corr_link.spef
	cp $(LINK_VIEWS) $(HANDOFF)/
	cp flow/constraints/dinard_corr.sdc flow/constraints/corr_link.sdc $(HANDOFF)/
	ls -l $(HANDOFF)
