export DESIGN_NAME = dinard_corr
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# Another build of the partition can be named on the command line.
PARTITION_VIEWS ?= $(PROJECT_DIR)/build/corr_link/views
export DELAY_LINE = RM_IHPSG13_1P_256x32_c2_bm_bist

# VIEWS
# The partition comes in as the abstract and timing views of its latest
# database.
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/dinard_corr.sdc
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(DELAY_LINE).lef $(PARTITION_VIEWS)/corr_link.lef
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(DELAY_LINE)_typ_1p20V_25C.lib $(PARTITION_VIEWS)/corr_link_typ.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(DELAY_LINE)_slow_1p08V_125C.lib $(PARTITION_VIEWS)/corr_link_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(DELAY_LINE)_fast_1p32V_m55C.lib $(PARTITION_VIEWS)/corr_link_fast.lib

# FLOORPLAN
# The margins between die and core hold the supply ring, two 14 um straps
# 2 um apart and 2 um off the core. They are whole sites and whole rows.
export EDGE_MARGIN_X = 36.0
export EDGE_MARGIN_Y = 37.8
export PARTITION_CHANNEL = 30.0
export DELAY_HALO = 40.0
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export ROUTING_LAYER_ADJUSTMENT = 0.3

# Spine height. The top's own cells synthesize to 284,000 um2 (482,000 um2
# less four delay lines of 49,500 um2); once placed they take 347,000 um2,
# and the clock tree, hold buffers, antenna diodes and ECO rounds bring them
# to 425,000 um2 at the end of the flow (closure build on RTL 33958a8). A row
# across the 2,127 um core holds 8,040 um2, and the delay-line band with its
# halos takes 54 rows over 1,987 um, 405,000 um2. At 136 rows (514 um) the
# rows held 50% at placement and 62% at the end. 50% at the end would need
# 156 rows and a die of 6.12 mm2, over its goal of 6.03 mm2; 145 rows
# (548 um) are the most that the goal allows, for about 46% at placement
# and 56% at the end.
export SPINE_ROWS = 145

# Module guides are sized for the strips' own utilization, so that neither
# the guided modules nor the rest of the spine logic is crowded.
export GUIDE_UTILIZATION = 0.50

# POWER GRID
export TRUNK_WIDTH = 14.0
# The ring's TopMetal2 sides are wide lines that run the die's width, so
# they are spaced by the kit's rule TM2.bR (5.0 um beside a line wider than
# 5.0 um over a parallel run of more than 50 um). The edge margins hold the
# ring: 2.0 + 14.0 + 5.0 + 14.0 = 35 um.
export TRUNK_SPACING = 5.0

# PLACEMENT
export PLACE_DENSITY = 0.60
export TIE_REACH = 30
