# FLOORPLAN
export CODE_MEMORY = RM_IHPSG13_1P_256x64_c2_bm_bist
export DUMP_MEMORY = RM_IHPSG13_1P_64x64_c2_bm_bist
export PLACED_UTILIZATION = 0.54
# The last build ended with 1.235 times the synthesized cell area placed
# (425,704 um2), so the core comes to about 1,028 um and 54% at the end.
export GROWTH_FACTOR = 1.24
export CORE_MARGIN = 10.08
export SRAM_CHANNEL = 60
export MACRO_HALO = 10
export PIN_LAYERS = Metal2 Metal4
export PIN_PITCH = 2.5
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export ROUTING_LAYER_ADJUSTMENT = 0.3

# PLACEMENT
export PLACE_DENSITY = 0.60
export TIE_REACH = 30
export SCAN_CHAINS = 4
