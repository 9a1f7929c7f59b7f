source [file dirname [info script]]/../scripts/common.tcl

# Extraction rewrites the router's wires, so it runs in a session of its own
# and the ECO reads only the SPEF. ECO_FROM names the routed stage.
set stage $::env(ECO_FROM)
read_stage $stage
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/${stage}_typ.spef

# The kit's rules are nominal only. Sign-off times the slow corner with 12%
# more capacitance and the fast one with 12% less, and so does the ECO.
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(BUILD_DIR)/${stage}_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $::env(BUILD_DIR)/${stage}_fast.spef
