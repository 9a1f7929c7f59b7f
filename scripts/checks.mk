# FINAL DATA
# signoff's whole run of each level leaves the netlist, parasitics and ir
# results under its own folder. Override these to run on a stand-in.
CHECKS_DIR ?= $(abspath $(BUILD))/checks
TOP_SIGNOFF ?= $(BUILD)/signoff/dinard_corr
LINK_SIGNOFF ?= $(BUILD)/signoff/corr_link
TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
LINK_NETLIST ?= $(LINK_SIGNOFF)/layout/final.v
TOP_FINAL_ODB ?= $(BUILD)/dinard_corr/final/final.odb
LINK_FINAL_ODB ?= $(BUILD)/corr_link/final/final.odb
SLOW_SPEF = parasitics/slow_1p08V_125C.spef
FAST_SPEF = parasitics/fast_1p32V_m40C.spef
TOP_SDC = flow/constraints/dinard_corr.sdc

.PHONY: own-checks own-checks-negative
own-checks: check-scan check-xprop check-flat-timing check-ir-share check-current-density check-idle-power \
  check-floorplan-final
own-checks-negative: check-scan-negative check-xprop-negative check-flat-timing-negative \
  check-ir-share-negative check-current-density-negative check-idle-power-negative

# SCAN SHIFT
.PHONY: check-scan check-scan-negative
check-scan:
	python3 scripts/check_scan.py corr_link --link-netlist $(LINK_NETLIST) \
	  --scratch $(CHECKS_DIR)/scan --jobs $(NUM_CORES)
	python3 scripts/check_scan.py dinard_corr --top-netlist $(TOP_NETLIST) --link-netlist $(LINK_NETLIST) \
	  --scratch $(CHECKS_DIR)/scan --jobs $(NUM_CORES)

# The first scan input of each netlist is tied low, which cuts one chain.
CUT_FIRST_LINK = sed -e '0,/[.]SCD(/s/[.]SCD([^)]*)/.SCD(1\x27b0)/'

check-scan-negative:
	@mkdir -p $(CHECKS_DIR)/scan_negative
	$(CUT_FIRST_LINK) $(LINK_NETLIST) > $(CHECKS_DIR)/scan_negative/corr_link.v
	! python3 scripts/check_scan.py corr_link --link-netlist $(CHECKS_DIR)/scan_negative/corr_link.v \
	  --scratch $(CHECKS_DIR)/scan_negative --jobs $(NUM_CORES) | tee $(CHECKS_DIR)/scan_negative/corr_link.log
	grep -q "^fault: chain .* does not return" $(CHECKS_DIR)/scan_negative/corr_link.log
	$(CUT_FIRST_LINK) $(TOP_NETLIST) > $(CHECKS_DIR)/scan_negative/dinard_corr.v
	! python3 scripts/check_scan.py dinard_corr --top-netlist $(CHECKS_DIR)/scan_negative/dinard_corr.v \
	  --link-netlist $(LINK_NETLIST) --scratch $(CHECKS_DIR)/scan_negative --jobs $(NUM_CORES) \
	  | tee $(CHECKS_DIR)/scan_negative/dinard_corr.log
	grep -q "^fault: chain .* does not return" $(CHECKS_DIR)/scan_negative/dinard_corr.log

# UNKNOWN OUTPUTS
.PHONY: check-xprop check-xprop-negative
check-xprop:
	python3 scripts/check_xprop.py --scratch $(CHECKS_DIR)/xprop_rtl
	python3 scripts/check_xprop.py --netlist $(TOP_NETLIST) $(LINK_NETLIST) --scratch $(CHECKS_DIR)/xprop_netlist

# A reset that never acts leaves the outputs unknown.
check-xprop-negative:
	! python3 scripts/check_xprop.py --samples 200 --plusargs +reset_x --scratch $(CHECKS_DIR)/xprop_negative \
	  | tee $(CHECKS_DIR)/xprop_negative.log
	grep -q "^UNKNOWN" $(CHECKS_DIR)/xprop_negative.log

# FLAT TIMING
.PHONY: check-flat-timing check-flat-timing-negative
FLAT_TIMING = TOP_NETLIST=$(TOP_NETLIST) LINK_NETLIST=$(LINK_NETLIST) SDC=$(TOP_SDC) \
  sta -no_init -threads $(NUM_CORES) -exit scripts/flat_timing.tcl

# Each corner and mode is a session of its own. All four run before the
# target fails, and a log without its CHECK line counts as a failure.
check-flat-timing:
	@mkdir -p $(CHECKS_DIR)/flat_timing
	@status=0; \
	for corner in slow fast; do \
	  spef=$$([ $$corner = slow ] && echo $(SLOW_SPEF) || echo $(FAST_SPEF)); \
	  for mode in func shift; do \
	    log=$(CHECKS_DIR)/flat_timing/$${corner}_$$mode.log; \
	    CORNER=$$corner MODE=$$mode TOP_SPEF=$(TOP_SIGNOFF)/$$spef LINK_SPEF=$(LINK_SIGNOFF)/$$spef \
	      $(FLAT_TIMING) > $$log 2>&1 || status=1; \
	    grep "^CHECK flat_timing_$${corner}_$$mode " $$log || { echo "no result in $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status

# The partition's SPEF is replaced by the top's sample file, which names none
# of its nets.
check-flat-timing-negative:
	@mkdir -p $(CHECKS_DIR)/flat_timing
	! CORNER=slow MODE=func TOP_SPEF=$(TOP_SIGNOFF)/$(SLOW_SPEF) LINK_SPEF=tests/cases/idle.stim $(FLAT_TIMING) \
	  | tee $(CHECKS_DIR)/flat_timing/negative.log
	grep -q "^CHECK flat_timing_slow_func FAIL unreadable" $(CHECKS_DIR)/flat_timing/negative.log

# IR SHARE
.PHONY: check-ir-share check-ir-share-negative
check-ir-share:
	python3 scripts/ir_share.py --top $(TOP_SIGNOFF)/report.json --link $(LINK_SIGNOFF)/report.json

# A sum over the limit, and a report without its ir check.
check-ir-share-negative:
	python3 scripts/ir_share.py --top tests/own/ir_share/top.json --link tests/own/ir_share/link_within.json
	! python3 scripts/ir_share.py --top tests/own/ir_share/top.json --link tests/own/ir_share/link_over.json
	! python3 scripts/ir_share.py --top tests/own/ir_share/top.json --link tests/own/ir_share/link_no_ir.json

# CURRENT DENSITY
.PHONY: check-current-density check-current-density-negative
check-current-density:
	python3 scripts/current_density.py --ir $(TOP_SIGNOFF)/ir --odb $(TOP_FINAL_ODB) --scratch $(CHECKS_DIR)/density
	python3 scripts/current_density.py --ir $(LINK_SIGNOFF)/ir --odb $(LINK_FINAL_ODB) --scratch $(CHECKS_DIR)/density

# $(call density_case,NAME): the partition's first 1,000 segments of each
# net, with the rows of tests/own/density/NAME.csv added to VDD.
define density_case
	@mkdir -p $(CHECKS_DIR)/density_negative/$(1)
	head -1000 $(LINK_SIGNOFF)/ir/VDD.current.csv | cat - tests/own/density/$(1).csv \
	  > $(CHECKS_DIR)/density_negative/$(1)/VDD.current.csv
	head -1000 $(LINK_SIGNOFF)/ir/VSS.current.csv > $(CHECKS_DIR)/density_negative/$(1)/VSS.current.csv
	! python3 scripts/current_density.py --ir $(CHECKS_DIR)/density_negative/$(1) --odb $(LINK_FINAL_ODB) \
	  --scratch $(CHECKS_DIR)/density | tee $(CHECKS_DIR)/density_negative/$(1).log
endef

# A damaged line, a TopMetal2 segment where the partition has no TopMetal2,
# and 1 A in one of its TopMetal1 straps.
check-current-density-negative:
	$(call density_case,damaged)
	grep -q "not understood" $(CHECKS_DIR)/density_negative/damaged.log
	$(call density_case,off_grid)
	grep -q "^fault: VDD: 1 segments lie on no supply wire" $(CHECKS_DIR)/density_negative/off_grid.log
	$(call density_case,over_limit)
	grep -q "^fault: the worst segment takes" $(CHECKS_DIR)/density_negative/over_limit.log

# IDLE POWER
.PHONY: check-idle-power check-idle-power-negative
check-idle-power:
	python3 scripts/idle_power.py --top-signoff $(TOP_SIGNOFF) --link-signoff $(LINK_SIGNOFF) \
	  --top-odb $(TOP_FINAL_ODB) --link-odb $(LINK_FINAL_ODB) --scratch $(CHECKS_DIR)/idle_power

# A sign-off folder without its netlist.
check-idle-power-negative:
	! python3 scripts/idle_power.py --top-signoff tests/own --scratch $(CHECKS_DIR)/idle_power_negative \
	  | tee $(CHECKS_DIR)/idle_power_negative.log
	grep -q "^error: missing .*tests/own/layout/final.v" $(CHECKS_DIR)/idle_power_negative.log

# FLOORPLAN OF THE FINAL DATABASES
# The placed-database checks run unchanged on the final databases, where they
# leave the fill cells out.
TOP_SYNTH_NETLIST ?= $(TOP_SYNTH)/1_2_yosys.v
FLOORPLAN_STAGE = $(MAKE) --no-print-directory -f flow/stage.mk
LINK_FLOORPLAN = $(FLOORPLAN_STAGE) DESIGN_CONFIG=$(abspath $(LINK_CONFIG))
TOP_FLOORPLAN = $(FLOORPLAN_STAGE) DESIGN_CONFIG=$(abspath flow/dinard_corr/config.mk)
FLOORPLAN_NEGATIVE = $(CHECKS_DIR)/floorplan_negative

.PHONY: check-floorplan-final check-floorplan-final-link check-floorplan-final-top check-floorplan-final-negative
own-checks-negative: check-floorplan-final-negative
check-floorplan-final: check-floorplan-final-link check-floorplan-final-top

check-floorplan-final-link:
	$(LINK_FLOORPLAN) STAGE_SCRIPT=$(abspath scripts/check_floorplan.tcl) CHECK_DB=$(abspath $(LINK_FINAL_ODB)) stage

check-floorplan-final-top:
	$(TOP_FLOORPLAN) STAGE_SCRIPT=$(abspath scripts/check_floorplan_top.tcl) CHECK_DB=$(abspath $(TOP_FINAL_ODB)) \
	  CHECK_NETLIST=$(abspath $(TOP_SYNTH_NETLIST)) stage

# Both final databases with every sg13g2_fill_8 swapped for a buffer of its
# width, and in the partition an inverter ahead of scan_out[1] and chain 2
# cut after 100 flops.
check-floorplan-final-negative:
	@mkdir -p $(FLOORPLAN_NEGATIVE)
	$(LINK_FLOORPLAN) STAGE_SCRIPT=$(abspath tests/own/floorplan/crowd_rows.tcl) \
	  SPOIL_FROM=$(abspath $(LINK_FINAL_ODB)) SPOIL_TO=$(FLOORPLAN_NEGATIVE)/corr_link_crowded.odb stage
	$(LINK_FLOORPLAN) STAGE_SCRIPT=$(abspath tests/own/floorplan/break_chains.tcl) \
	  SPOIL_FROM=$(FLOORPLAN_NEGATIVE)/corr_link_crowded.odb SPOIL_TO=$(FLOORPLAN_NEGATIVE)/corr_link.odb stage
	! $(LINK_FLOORPLAN) STAGE_SCRIPT=$(abspath scripts/check_floorplan.tcl) \
	  CHECK_DB=$(FLOORPLAN_NEGATIVE)/corr_link.odb stage | tee $(FLOORPLAN_NEGATIVE)/corr_link.log
	grep -q "^FAIL utilization" $(FLOORPLAN_NEGATIVE)/corr_link.log
	grep -q "^FAIL chains .*chain 1 inverts its bits through 1 inverters" $(FLOORPLAN_NEGATIVE)/corr_link.log
	grep -q "^FAIL chains .*chain 2 breaks after 100 flops" $(FLOORPLAN_NEGATIVE)/corr_link.log
	$(TOP_FLOORPLAN) STAGE_SCRIPT=$(abspath tests/own/floorplan/crowd_rows.tcl) \
	  SPOIL_FROM=$(abspath $(TOP_FINAL_ODB)) SPOIL_TO=$(FLOORPLAN_NEGATIVE)/dinard_corr.odb stage
	! $(TOP_FLOORPLAN) STAGE_SCRIPT=$(abspath scripts/check_floorplan_top.tcl) \
	  CHECK_DB=$(FLOORPLAN_NEGATIVE)/dinard_corr.odb CHECK_NETLIST=$(abspath $(TOP_SYNTH_NETLIST)) stage \
	  | tee $(FLOORPLAN_NEGATIVE)/dinard_corr.log
	grep -q "^FAIL utilization" $(FLOORPLAN_NEGATIVE)/dinard_corr.log

# CLOCK GATES
# The bench, wrapped so that each gate's clock edges are counted against
# the enables that the plan allows. The negative run forces one delay-line
# stage's regenerated-sample gate open while its link is disabled.
.PHONY: check-gates check-gates-negative
own-checks: check-gates
own-checks-negative: check-gates-negative

check-gates:
	python3 scripts/check_gates.py --scratch $(CHECKS_DIR)/gates

check-gates-negative:
	! python3 scripts/check_gates.py --plusargs +open_regen_gate --scratch $(CHECKS_DIR)/gates_negative \
	  | tee $(CHECKS_DIR)/gates_negative.log
	grep -q "u_regen_gate open while link 0 is disabled" $(CHECKS_DIR)/gates_negative.log

# CASES OUTSIDE THE BENCH RUNS
# The sign-off bench check runs only the twelve cases of the design, so every
# other case in tests/cases runs here on the same bench.
.PHONY: check-cases
own-checks: check-cases

check-cases:
	python3 scripts/check_cases.py --scratch $(CHECKS_DIR)/cases

# CELL GROWTH
# The top's final cells by the step that added them, and its hold buffers by
# the pins that they serve, and placement repair's fanout trees by their
# driver. Figures for the run record, not a check. The trees are read from
# the placed database, because later rounds insert buffers into them.
TOP_PLACE_ODB ?= $(BUILD)/dinard_corr/place.odb

.PHONY: report-cells
report-cells:
	@mkdir -p $(CHECKS_DIR)/cells
	DB=$(abspath $(TOP_FINAL_ODB)) openroad -exit -no_init -threads 1 scripts/cell_growth.tcl \
	  | grep "^GROWTH" | tee $(CHECKS_DIR)/cells/growth.txt
	DB=$(abspath $(TOP_FINAL_ODB)) openroad -exit -no_init -threads 1 scripts/hold_trace.tcl \
	  | grep "^HOLD" | tee $(CHECKS_DIR)/cells/hold.txt
	DB=$(abspath $(TOP_PLACE_ODB)) MIN_BUFFERS=5 openroad -exit -no_init -threads 1 scripts/fanout_trees.tcl \
	  | grep "^FANOUT" | tee $(CHECKS_DIR)/cells/fanout.txt

# CANCEL RISE
# A partition testbench lands the LCTRL write that raises CANCEL at offsets
# around a block's first sample. The negative run uses a copy of the RTL in
# which that cycle's clear of cancel_rise wins over the rise.
CANCEL_RISE_NEGATIVE = $(CHECKS_DIR)/cancel_rise_negative

.PHONY: check-cancel-rise check-cancel-rise-negative
own-checks: check-cancel-rise
own-checks-negative: check-cancel-rise-negative

check-cancel-rise:
	python3 scripts/check_cancel_rise.py --scratch $(CHECKS_DIR)/cancel_rise

check-cancel-rise-negative:
	rm -rf $(CANCEL_RISE_NEGATIVE)
	@mkdir -p $(CANCEL_RISE_NEGATIVE)
	cp -r rtl $(CANCEL_RISE_NEGATIVE)/rtl
	patch -s -p1 -d $(CANCEL_RISE_NEGATIVE) < tests/faults/cancel_rise.patch
	! python3 scripts/check_cancel_rise.py --rtl $(CANCEL_RISE_NEGATIVE)/rtl --scratch $(CANCEL_RISE_NEGATIVE) \
	  | tee $(CANCEL_RISE_NEGATIVE).log
	grep -q "^FAIL offset 0: no restart at block 3 or 4" $(CANCEL_RISE_NEGATIVE).log

# TOPMETAL2 SPACE
# Sign-off's drc runs signoff/decks/tm2_space.drc (the kit's TM2.bR) on the
# top's GDS as an own deck. Here it runs on a copy with a TopMetal2 line
# 1.5 um from each of the ring's lower sides, and must mark both gaps.
TOP_GDS ?= $(BUILD)/dinard_corr/final/final.gds
TM2_NEGATIVE = $(CHECKS_DIR)/tm2_negative

.PHONY: check-tm2-space-negative
own-checks-negative: check-tm2-space-negative

check-tm2-space-negative:
	@mkdir -p $(TM2_NEGATIVE)
	$(PYTHON_EXE) tests/own/tm2/narrow_gap.py $(TOP_GDS) dinard_corr $(TM2_NEGATIVE)/dinard_corr.gds
	rm -f $(TM2_NEGATIVE)/tm2_space.lyrdb
	klayout -b -r signoff/decks/tm2_space.drc -rd input=$(TM2_NEGATIVE)/dinard_corr.gds -rd top_cell=dinard_corr \
	  -rd report=$(TM2_NEGATIVE)/tm2_space.lyrdb
	test "$$(grep -c '<category>.TM2.bR.</category>' $(TM2_NEGATIVE)/tm2_space.lyrdb)" = 2
