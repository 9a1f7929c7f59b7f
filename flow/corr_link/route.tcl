source [file dirname [info script]]/../scripts/common.tcl

# The stage runs again from antenna_abort.odb when the antenna repair's
# incremental route aborts (see ANTENNAS).
set script [file normalize [info script]]
set retry [info exists ::env(ANTENNA_RETRY)]
if {$retry} {
  read_stage antenna_abort
} else {
  read_stage cts
}
set ::clock_tree_built 1
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(BUILD_DIR)/reports

# SRAM INPUT DIODES (see add_sram_input_diodes)
if {!$retry} {
  add_sram_input_diodes
  detailed_placement
  check_placement -verbose
}

# ROUTING RESOURCES
# Metal2 is held back the most because crowding it slows detailed routing,
# and Metal4 and Metal5 run nearly free.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# GLOBAL ROUTE
if {$retry} {
  global_route -congestion_report_file $reports/congestion_antenna.rpt -verbose
} else {
  global_route -congestion_report_file $reports/congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_stage_timing $reports/groute_timing.rpt

  # REPAIR AFTER GLOBAL ROUTE
  global_route -start_incremental
  repair_design
  repair_timing -setup_margin 0.0 -hold_margin 0.03 -repair_tns 100 -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
}

# ANTENNAS
# The incremental route of the nets that the repair changes can abort in the
# 3D maze (GRT-0183, heap underflow) with the diodes already placed, and the
# router is not usable again in that session. The database is then saved and
# the stage goes on in a new session, which routes every net from scratch and
# repeats the repair.
if {[catch {repair_antennas -iterations 5 -ratio_margin 10} message]} {
  if {$retry || ![string match "*GRT-0183*" $message]} {
    error $message
  }
  save_stage antenna_abort
  exec env ANTENNA_RETRY=1 $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $script \
    >@ stdout 2>@ stderr
  exit
}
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
