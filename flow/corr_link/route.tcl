source [file dirname [info script]]/../scripts/common.tcl

read_stage cts
set ::clock_tree_built 1
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(BUILD_DIR)/reports

# ROUTING RESOURCES
# Metal2 is held back the most because crowding it slows detailed routing,
# and Metal4 and Metal5 run nearly free.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# GLOBAL ROUTE
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing $reports/groute_timing.rpt

# REPAIR AFTER GLOBAL ROUTE
global_route -start_incremental
repair_design
repair_timing -setup_margin 0.0 -hold_margin 0.03 -repair_tns 100 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# ANTENNAS
source [file dirname [info script]]/../scripts/antenna_repair.tcl
repair_antennas_global $reports
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_stage_timing $reports/groute_repair_timing.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Diodes added now cost another detailed route.
if {[repair_antennas]} {
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $reports/antenna.rpt
set summary [open $reports/route_summary.txt w]
puts $summary "router_violations [drt::detailed_route_num_drvs]"
close $summary

save_stage route
