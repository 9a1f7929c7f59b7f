LINK_DIR = $(BUILD)/corr_link
LINK_CONFIG = flow/corr_link/config.mk
LINK_COMMON = $(LINK_CONFIG) flow/corr_link/settings.mk flow/stage.mk flow/scripts/common.tcl flow/constraints/corr_link.sdc

# $(call run_stage,CONFIG,SCRIPT,FOLDER[,VARIABLES,LOG])
define run_stage
	@mkdir -p $(3)/logs
	$(MAKE) --no-print-directory -f flow/stage.mk DESIGN_CONFIG=$(abspath $(1)) \
	  STAGE_SCRIPT=$(abspath $(2)) BUILD_DIR=$(abspath $(3)) $(4) stage \
	  2>&1 | tee $(3)/logs/$(or $(5),$(basename $(notdir $(2)))).log
endef

$(LINK_DIR)/floorplan.sig: $(LINK_SYNTH)/1_2_yosys.v FORCE
	$(call signature,$(LINK_COMMON) flow/corr_link/floorplan.tcl $<)

$(LINK_DIR)/floorplan.odb: $(LINK_DIR)/floorplan.sig
	$(call run_stage,$(LINK_CONFIG),flow/corr_link/floorplan.tcl,$(LINK_DIR))

.PHONY: link-floorplan
link-floorplan: $(LINK_DIR)/floorplan.odb

$(LINK_DIR)/pdn.sig: $(LINK_DIR)/floorplan.odb FORCE
	$(call signature,$(LINK_COMMON) flow/corr_link/pdn.tcl $<)

$(LINK_DIR)/pdn.odb: $(LINK_DIR)/pdn.sig
	$(call run_stage,$(LINK_CONFIG),flow/corr_link/pdn.tcl,$(LINK_DIR))

.PHONY: link-pdn
link-pdn: $(LINK_DIR)/pdn.odb

$(LINK_DIR)/place.sig: $(LINK_DIR)/pdn.odb FORCE
	$(call signature,$(LINK_COMMON) flow/scripts/scan.tcl flow/corr_link/place.tcl $<)

$(LINK_DIR)/place.odb: $(LINK_DIR)/place.sig
	$(call run_stage,$(LINK_CONFIG),flow/corr_link/place.tcl,$(LINK_DIR))

.PHONY: link-place
link-place: $(LINK_DIR)/place.odb

# CHECKS
.PHONY: check-floorplan check-floorplan-negative
check-floorplan: $(LINK_DIR)/place.odb
	$(MAKE) --no-print-directory -f flow/stage.mk DESIGN_CONFIG=$(abspath $(LINK_CONFIG)) \
	  STAGE_SCRIPT=$(abspath scripts/check_floorplan.tcl) CHECK_DB=$(abspath $<) stage

# The unstitched floorplan must fail the check, which shows that it can.
check-floorplan-negative: $(LINK_DIR)/floorplan.odb
	! $(MAKE) --no-print-directory -f flow/stage.mk DESIGN_CONFIG=$(abspath $(LINK_CONFIG)) \
	  STAGE_SCRIPT=$(abspath scripts/check_floorplan.tcl) CHECK_DB=$(abspath $<) stage \
	  | tee $(LINK_DIR)/logs/check_floorplan_negative.log
	grep -q "^FAIL chains" $(LINK_DIR)/logs/check_floorplan_negative.log

# CLOCK TREE, ROUTING AND FILL
$(LINK_DIR)/cts.sig: $(LINK_DIR)/place.odb FORCE
	$(call signature,$(LINK_COMMON) flow/scripts/clock_trunks.tcl flow/corr_link/cts.tcl $<)

$(LINK_DIR)/cts.odb: $(LINK_DIR)/cts.sig
	$(call run_stage,$(LINK_CONFIG),flow/corr_link/cts.tcl,$(LINK_DIR))

.PHONY: link-cts
link-cts: $(LINK_DIR)/cts.odb

$(LINK_DIR)/route.sig: $(LINK_DIR)/cts.odb FORCE
	$(call signature,$(LINK_COMMON) flow/corr_link/route.tcl $<)

$(LINK_DIR)/route.odb: $(LINK_DIR)/route.sig
	$(call run_stage,$(LINK_CONFIG),flow/corr_link/route.tcl,$(LINK_DIR))

.PHONY: link-route
link-route: $(LINK_DIR)/route.odb

# The ECO repairs on extracted parasitics what the estimates missed, in two
# rounds: the second repairs what the first round's routing changed.
LINK_ECO = $(LINK_COMMON) flow/scripts/eco_repairs.tcl flow/scripts/corner_rc.tcl flow/scripts/extract.tcl flow/corr_link/eco.tcl

$(LINK_DIR)/eco.sig: $(LINK_DIR)/route.odb FORCE
	$(call signature,$(LINK_ECO) $<)

$(LINK_DIR)/eco.odb: $(LINK_DIR)/eco.sig
	$(call run_stage,$(LINK_CONFIG),flow/scripts/extract.tcl,$(LINK_DIR),ECO_FROM=route,extract)
	$(call run_stage,$(LINK_CONFIG),flow/corr_link/eco.tcl,$(LINK_DIR),ECO_FROM=route ECO_TO=eco,eco)

$(LINK_DIR)/eco2.sig: $(LINK_DIR)/eco.odb FORCE
	$(call signature,$(LINK_ECO) $<)

$(LINK_DIR)/eco2.odb: $(LINK_DIR)/eco2.sig
	$(call run_stage,$(LINK_CONFIG),flow/scripts/extract.tcl,$(LINK_DIR),ECO_FROM=eco,extract2)
	$(call run_stage,$(LINK_CONFIG),flow/corr_link/eco.tcl,$(LINK_DIR),ECO_FROM=eco ECO_TO=eco2,eco2)

# The last round repairs only design rules, after the hold repair of the
# second.
$(LINK_DIR)/eco3.sig: $(LINK_DIR)/eco2.odb FORCE
	$(call signature,$(LINK_COMMON) flow/scripts/eco_repairs.tcl flow/scripts/corner_rc.tcl flow/scripts/extract.tcl flow/scripts/eco_final.tcl $<)

$(LINK_DIR)/eco3.odb: $(LINK_DIR)/eco3.sig
	$(call run_stage,$(LINK_CONFIG),flow/scripts/extract.tcl,$(LINK_DIR),ECO_FROM=eco2,extract3)
	$(call run_stage,$(LINK_CONFIG),flow/scripts/eco_final.tcl,$(LINK_DIR),ECO_FROM=eco2 ECO_TO=eco3,eco3)

# A timing round follows the design-rule round where that round's extracted
# timing fails. Where it passes, the round saves the database unchanged.
$(LINK_DIR)/eco4.sig: $(LINK_DIR)/eco3.odb FORCE
	$(call signature,$(LINK_COMMON) flow/scripts/eco_repairs.tcl flow/scripts/corner_rc.tcl flow/scripts/extract.tcl flow/scripts/eco_timing.tcl $<)

$(LINK_DIR)/eco4.odb: $(LINK_DIR)/eco4.sig
	$(call run_stage,$(LINK_CONFIG),flow/scripts/extract.tcl,$(LINK_DIR),ECO_FROM=eco3,extract4)
	$(call run_stage,$(LINK_CONFIG),flow/scripts/eco_timing.tcl,$(LINK_DIR),ECO_FROM=eco3 ECO_TO=eco4,eco4)

$(LINK_DIR)/final.sig: $(LINK_DIR)/eco4.odb FORCE
	$(call signature,$(LINK_COMMON) flow/corr_link/finish.tcl $<)

$(LINK_DIR)/final/final.odb: $(LINK_DIR)/final.sig
	$(call run_stage,$(LINK_CONFIG),flow/corr_link/finish.tcl,$(LINK_DIR))

.PHONY: link-final
link-final: $(LINK_DIR)/final/final.odb

# The run record shows the layout as streamed.
runs/corr_link.png: $(LINK_DIR)/final/final.odb
	printf '%s\n' 'view = pya.LayoutView()' 'view.load_layout(gds)' 'view.load_layer_props(lyp)' \
	  'view.max_hier()' 'view.zoom_fit()' 'view.save_image(png, 1200, 1200)' > $(LINK_DIR)/final/picture.py
	klayout -zz -rd gds=$(LINK_DIR)/final/final.gds -rd png=$@ \
	  -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -r $(LINK_DIR)/final/picture.py

# VIEWS
# The top starts from views of the placed database, which are estimates,
# and takes the final ones once the partition is routed. Each timing view is
# written in a session of its own.
LINK_VIEW_DB = $(firstword $(wildcard $(LINK_DIR)/final/final.odb) $(LINK_DIR)/place.odb)
LINK_VIEW_DIR = $(LINK_DIR)/views
LINK_VIEW_SETTINGS = flow/corr_link/views.mk
include $(LINK_VIEW_SETTINGS)

# $(call write_link_view,VIEW,VARIABLES)
define write_link_view
	$(MAKE) --no-print-directory -f flow/stage.mk DESIGN_CONFIG=$(abspath $(LINK_CONFIG)) \
	  STAGE_SCRIPT=$(abspath flow/corr_link/views.tcl) BUILD_DIR=$(abspath $(LINK_VIEW_DIR)) \
	  VIEW=$(1) VIEW_DB=$(abspath $(LINK_VIEW_DB)) $(2) stage 2>&1 | tee $(LINK_DIR)/logs/view_$(1).log
endef

$(LINK_VIEW_DIR)/source.sig: $(LINK_VIEW_DB) FORCE
	$(call signature,$(LINK_COMMON) $(LINK_VIEW_SETTINGS) flow/corr_link/views.tcl flow/scripts/pin_antenna.tcl $<)

# The SDC leaves its drivers out with SDC_NO_DRIVERS, because
# write_timing_model counts the clock port's driver into every arc.
$(LINK_VIEW_DIR)/written: $(LINK_VIEW_DIR)/source.sig
	@mkdir -p $(LINK_DIR)/logs
	$(call write_link_view,lef)
	$(call write_link_view,slow,SDC_NO_DRIVERS=1)
	$(call write_link_view,typ,SDC_NO_DRIVERS=1)
	$(call write_link_view,fast,SDC_NO_DRIVERS=1)
	touch $@

.PHONY: link-views
link-views: $(LINK_VIEW_DIR)/written

# SIGN-OFF
.PHONY: signoff-link
signoff-link: $(LINK_DIR)/final/final.odb
	@mkdir -p $(LINK_DIR)/logs
	signoff run signoff/corr_link.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) | tee $(LINK_DIR)/logs/signoff.log
