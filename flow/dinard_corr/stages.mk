TOP_DIR = $(BUILD)/dinard_corr
TOP_CONFIG = flow/dinard_corr/config.mk
# Every stage reads the partition's views, so each signature holds them.
TOP_COMMON = $(TOP_CONFIG) flow/stage.mk flow/scripts/common.tcl flow/scripts/corner_rc.tcl flow/constraints/dinard_corr.sdc \
  $(LINK_VIEWS)
VIEWS_DIR = $(LINK_VIEW_DIR)
VIEW_CORNERS = slow typ fast

# PARTITION VIEWS
# Written by the partition's view rule from its latest database.
LINK_VIEWS = $(VIEWS_DIR)/corr_link.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/corr_link_$(corner).lib)

$(LINK_VIEWS): $(LINK_VIEW_DIR)/written
	@test -f $@

# TOP STAGES
$(TOP_DIR)/floorplan.sig: $(TOP_SYNTH)/1_2_yosys.v $(LINK_VIEWS) FORCE
	$(call signature,$(TOP_COMMON) flow/dinard_corr/floorplan.tcl $<)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.sig
	$(call run_stage,$(TOP_CONFIG),flow/dinard_corr/floorplan.tcl,$(TOP_DIR))

.PHONY: top-floorplan
top-floorplan: $(TOP_DIR)/floorplan.odb

$(TOP_DIR)/pdn.sig: $(TOP_DIR)/floorplan.odb FORCE
	$(call signature,$(TOP_COMMON) flow/dinard_corr/pdn.tcl $<)

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.sig
	$(call run_stage,$(TOP_CONFIG),flow/dinard_corr/pdn.tcl,$(TOP_DIR))

.PHONY: top-pdn
top-pdn: $(TOP_DIR)/pdn.odb

$(TOP_DIR)/place.sig: $(TOP_DIR)/pdn.odb FORCE
	$(call signature,$(TOP_COMMON) flow/scripts/scan.tcl flow/scripts/top_scan.tcl flow/scripts/top_figures.tcl flow/dinard_corr/place.tcl $<)

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.sig
	$(call run_stage,$(TOP_CONFIG),flow/dinard_corr/place.tcl,$(TOP_DIR))

.PHONY: top-place
top-place: $(TOP_DIR)/place.odb

# CHECKS
.PHONY: check-floorplan-top check-floorplan-top-negative
check-floorplan-top: $(TOP_DIR)/place.odb
	$(MAKE) --no-print-directory -f flow/stage.mk DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	  STAGE_SCRIPT=$(abspath scripts/check_floorplan_top.tcl) CHECK_DB=$(abspath $<) \
	  CHECK_NETLIST=$(abspath $(TOP_SYNTH)/1_2_yosys.v) stage | tee $(TOP_DIR)/logs/check_floorplan_top.log

# The check must catch a partition turned the wrong way and a channel that
# is too wide.
$(TOP_DIR)/bad_floorplan.odb: $(TOP_DIR)/place.odb flow/dinard_corr/bad_floorplan.tcl
	$(call run_stage,$(TOP_CONFIG),flow/dinard_corr/bad_floorplan.tcl,$(TOP_DIR))

check-floorplan-top-negative: $(TOP_DIR)/bad_floorplan.odb
	! $(MAKE) --no-print-directory -f flow/stage.mk DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	  STAGE_SCRIPT=$(abspath scripts/check_floorplan_top.tcl) CHECK_DB=$(abspath $<) \
	  CHECK_NETLIST=$(abspath $(TOP_SYNTH)/1_2_yosys.v) stage | tee $(TOP_DIR)/logs/check_floorplan_top_negative.log
	grep -q "^FAIL partitions" $(TOP_DIR)/logs/check_floorplan_top_negative.log
	grep -q "^FAIL channels" $(TOP_DIR)/logs/check_floorplan_top_negative.log

# CLOCK TREE, ROUTE AND FINISH
$(TOP_DIR)/cts.sig: $(TOP_DIR)/place.odb FORCE
	$(call signature,$(TOP_COMMON) flow/scripts/top_scan.tcl flow/scripts/clock_trunks.tcl flow/dinard_corr/cts.tcl $<)

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.sig
	$(call run_stage,$(TOP_CONFIG),flow/dinard_corr/cts.tcl,$(TOP_DIR))

.PHONY: top-cts
top-cts: $(TOP_DIR)/cts.odb

$(TOP_DIR)/route.sig: $(TOP_DIR)/cts.odb FORCE
	$(call signature,$(TOP_COMMON) flow/scripts/top_figures.tcl flow/dinard_corr/route.tcl $<)

$(TOP_DIR)/route.odb: $(TOP_DIR)/route.sig
	$(call run_stage,$(TOP_CONFIG),flow/dinard_corr/route.tcl,$(TOP_DIR))

.PHONY: top-route
top-route: $(TOP_DIR)/route.odb

# The ECO repairs on extracted parasitics what the estimates missed, in two
# rounds: the second repairs what the first round's routing changed.
TOP_ECO = $(TOP_COMMON) flow/scripts/eco_repairs.tcl flow/scripts/extract.tcl flow/dinard_corr/eco.tcl

$(TOP_DIR)/eco.sig: $(TOP_DIR)/route.odb FORCE
	$(call signature,$(TOP_ECO) $<)

$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.sig
	$(call run_stage,$(TOP_CONFIG),flow/scripts/extract.tcl,$(TOP_DIR),ECO_FROM=route,extract)
	$(call run_stage,$(TOP_CONFIG),flow/dinard_corr/eco.tcl,$(TOP_DIR),ECO_FROM=route ECO_TO=eco,eco)

$(TOP_DIR)/eco2.sig: $(TOP_DIR)/eco.odb FORCE
	$(call signature,$(TOP_ECO) $<)

$(TOP_DIR)/eco2.odb: $(TOP_DIR)/eco2.sig
	$(call run_stage,$(TOP_CONFIG),flow/scripts/extract.tcl,$(TOP_DIR),ECO_FROM=eco,extract2)
	$(call run_stage,$(TOP_CONFIG),flow/dinard_corr/eco.tcl,$(TOP_DIR),ECO_FROM=eco ECO_TO=eco2,eco2)

.PHONY: top-eco
top-eco: $(TOP_DIR)/eco10.odb

TOP_FINAL = $(TOP_DIR)/final

# The third round repairs only design rules, after the hold repair of the
# second.
$(TOP_DIR)/eco3.sig: $(TOP_DIR)/eco2.odb FORCE
	$(call signature,$(TOP_COMMON) flow/scripts/eco_repairs.tcl flow/scripts/corner_rc.tcl flow/scripts/extract.tcl flow/scripts/eco_final.tcl $<)

$(TOP_DIR)/eco3.odb: $(TOP_DIR)/eco3.sig
	$(call run_stage,$(TOP_CONFIG),flow/scripts/extract.tcl,$(TOP_DIR),ECO_FROM=eco2,extract3)
	$(call run_stage,$(TOP_CONFIG),flow/scripts/eco_final.tcl,$(TOP_DIR),ECO_FROM=eco2 ECO_TO=eco3,eco3)

# A timing round follows the design-rule round where that round's extracted
# timing fails. Where it passes, the round saves the database unchanged. The
# top's round also clocks late delay lines early.
$(TOP_DIR)/eco4.sig: $(TOP_DIR)/eco3.odb FORCE
	$(call signature,$(TOP_COMMON) flow/scripts/eco_repairs.tcl flow/scripts/corner_rc.tcl flow/scripts/extract.tcl flow/dinard_corr/eco_timing.tcl $<)

$(TOP_DIR)/eco4.odb: $(TOP_DIR)/eco4.sig
	$(call run_stage,$(TOP_CONFIG),flow/scripts/extract.tcl,$(TOP_DIR),ECO_FROM=eco3,extract4)
	$(call run_stage,$(TOP_CONFIG),flow/dinard_corr/eco_timing.tcl,$(TOP_DIR),ECO_FROM=eco3 ECO_TO=eco4,eco4)

# Gate pins that still break an antenna rule get a buffer beside them.
$(TOP_DIR)/eco5.sig: $(TOP_DIR)/eco4.odb FORCE
	$(call signature,$(TOP_COMMON) flow/scripts/eco_repairs.tcl flow/scripts/corner_rc.tcl flow/scripts/extract.tcl flow/dinard_corr/eco_antenna.tcl $<)

$(TOP_DIR)/eco5.odb: $(TOP_DIR)/eco5.sig
	$(call run_stage,$(TOP_CONFIG),flow/scripts/extract.tcl,$(TOP_DIR),ECO_FROM=eco4,extract5)
	$(call run_stage,$(TOP_CONFIG),flow/dinard_corr/eco_antenna.tcl,$(TOP_DIR),ECO_FROM=eco4 ECO_TO=eco5,eco5)

# A second timing round follows the antenna round, on its extracted wires.
# In the release 1.1 build a delay-line read path that the first timing
# round had clocked early read -0.119 ns once routed, and nothing after
# that round repaired timing.
$(TOP_DIR)/eco6.sig: $(TOP_DIR)/eco5.odb FORCE
	$(call signature,$(TOP_COMMON) flow/scripts/eco_repairs.tcl flow/scripts/corner_rc.tcl flow/scripts/extract.tcl flow/dinard_corr/eco_timing.tcl $<)

$(TOP_DIR)/eco6.odb: $(TOP_DIR)/eco6.sig
	$(call run_stage,$(TOP_CONFIG),flow/scripts/extract.tcl,$(TOP_DIR),ECO_FROM=eco5,extract6)
	$(call run_stage,$(TOP_CONFIG),flow/dinard_corr/eco_timing.tcl,$(TOP_DIR),ECO_FROM=eco5 ECO_TO=eco6,eco6)

# A third timing round repairs what the second round's reroute broke. In the
# release 1.2 build one register-file read path read -0.001 ns after the
# second round, its nand4_1 driving 0.11 pF with a 1.93 ns edge.
$(TOP_DIR)/eco7.sig: $(TOP_DIR)/eco6.odb FORCE
	$(call signature,$(TOP_COMMON) flow/scripts/eco_repairs.tcl flow/scripts/corner_rc.tcl flow/scripts/extract.tcl flow/dinard_corr/eco_timing.tcl $<)

$(TOP_DIR)/eco7.odb: $(TOP_DIR)/eco7.sig
	$(call run_stage,$(TOP_CONFIG),flow/scripts/extract.tcl,$(TOP_DIR),ECO_FROM=eco6,extract7)
	$(call run_stage,$(TOP_CONFIG),flow/dinard_corr/eco_timing.tcl,$(TOP_DIR),ECO_FROM=eco6 ECO_TO=eco7,eco7)

# CHECKED ROUNDS
# The third round's reroute can lengthen nets that it did not change. In the
# first build from a clean checkout of the release 1.2 flow, one register-file
# read net went from 138 to 166 fF after it (setup -0.065 ns) and a placement
# buffer to 302.3 fF against 300 fF. Up to three checked rounds follow, each
# the shared timing round on the previous round's extracted wires: a round
# whose input meets setup, hold and every capacitance limit saves it
# unchanged, and one that does not repairs it and routes the changed nets.
# The rounds that follow then check that reroute.
TOP_CHECKED = $(TOP_COMMON) flow/scripts/eco_repairs.tcl flow/scripts/corner_rc.tcl flow/scripts/extract.tcl \
  flow/scripts/eco_timing.tcl

$(TOP_DIR)/eco8.sig: $(TOP_DIR)/eco7.odb FORCE
	$(call signature,$(TOP_CHECKED) $<)

$(TOP_DIR)/eco8.odb: $(TOP_DIR)/eco8.sig
	$(call run_stage,$(TOP_CONFIG),flow/scripts/extract.tcl,$(TOP_DIR),ECO_FROM=eco7,extract8)
	$(call run_stage,$(TOP_CONFIG),flow/scripts/eco_timing.tcl,$(TOP_DIR),ECO_FROM=eco7 ECO_TO=eco8,eco8)

$(TOP_DIR)/eco9.sig: $(TOP_DIR)/eco8.odb FORCE
	$(call signature,$(TOP_CHECKED) $<)

$(TOP_DIR)/eco9.odb: $(TOP_DIR)/eco9.sig
	$(call run_stage,$(TOP_CONFIG),flow/scripts/extract.tcl,$(TOP_DIR),ECO_FROM=eco8,extract9)
	$(call run_stage,$(TOP_CONFIG),flow/scripts/eco_timing.tcl,$(TOP_DIR),ECO_FROM=eco8 ECO_TO=eco9,eco9)

$(TOP_DIR)/eco10.sig: $(TOP_DIR)/eco9.odb FORCE
	$(call signature,$(TOP_CHECKED) $<)

$(TOP_DIR)/eco10.odb: $(TOP_DIR)/eco10.sig
	$(call run_stage,$(TOP_CONFIG),flow/scripts/extract.tcl,$(TOP_DIR),ECO_FROM=eco9,extract10)
	$(call run_stage,$(TOP_CONFIG),flow/scripts/eco_timing.tcl,$(TOP_DIR),ECO_FROM=eco9 ECO_TO=eco10,eco10)

$(TOP_DIR)/finish.sig: $(TOP_DIR)/eco10.odb FORCE
	$(call signature,$(TOP_COMMON) flow/dinard_corr/finish.tcl $<)

$(TOP_FINAL)/final.odb: $(TOP_DIR)/finish.sig
	$(call run_stage,$(TOP_CONFIG),flow/dinard_corr/finish.tcl,$(TOP_DIR))

# GDS
# The partition's GDS is merged as its cell, so the top's GDS is complete.
# The layer map's LEF paths count from the DEF's folder.
IHP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_LEFS = $(IHP_PLATFORM)/lef/sg13g2_tech.lef $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(abspath $(VIEWS_DIR)/corr_link.lef)
TOP_GDS_INPUTS = $(IHP_PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
  $(abspath $(LINK_DIR)/final/final.gds)

# The SRAMs' GDS holds empty placeholder cells, which the platform names.
GDS_ALLOW_EMPTY := $(shell sed -n 's/^export GDS_ALLOW_EMPTY = //p' $(IHP_PLATFORM)/config.mk)

$(TOP_FINAL)/final.gds: $(TOP_FINAL)/final.odb $(LINK_DIR)/final/final.gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(IHP_PLATFORM)/sg13g2.lyt \
	  --output $(TOP_FINAL)/klayout.lyt --lef-files $(TOP_LEFS) \
	  --reference-dir $(abspath $(TOP_FINAL)) --map-files $(IHP_PLATFORM)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=dinard_corr -rd in_def=$(abspath $(TOP_FINAL))/final.def \
	  -rd in_files="$(TOP_GDS_INPUTS)" -rd seal_file= -rd out_file=$(abspath $(TOP_FINAL))/unchecked.gds \
	  -rd tech_file=$(abspath $(TOP_FINAL))/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_DIR)/logs/gds.log
	mv $(TOP_FINAL)/unchecked.gds $@

.PHONY: top-final
top-final: $(TOP_FINAL)/final.gds

# Layout picture for the run records
runs/dinard_corr.png: $(TOP_FINAL)/final.gds
	printf '%s\n' 'view = pya.LayoutView()' 'view.load_layout(gds)' 'view.load_layer_props(lyp)' \
	  'view.max_hier()' 'view.zoom_fit()' 'view.save_image(png, 800, 975)' > $(TOP_FINAL)/picture.py
	klayout -zz -rd gds=$< -rd png=$@ -rd lyp=$(IHP_PLATFORM)/sg13g2.lyp -r $(TOP_FINAL)/picture.py

# SIGN-OFF
.PHONY: signoff-top
signoff-top: $(TOP_FINAL)/final.gds
	signoff run signoff/dinard_corr.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) | tee $(TOP_DIR)/logs/signoff.log
