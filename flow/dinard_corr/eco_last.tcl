source [file dirname [info script]]/../scripts/common.tcl
source [file dirname [info script]]/../scripts/eco_repairs.tcl

# LAST TIMING ROUND
# The partition-input round legalizes its buffers among the spine's cells
# and routes some 400 nets again. On its extracted wires the loop engine's
# update path, whose xnor2_1 drives 0.17 pF with a 2.2 ns edge (repair_timing
# cannot rebuffer it, RSZ-0075), read -0.024 ns. Where setup and hold pass,
# the database is saved unchanged. Otherwise each slow driver on a failing
# path gets a buffer beside it, timing is repaired, and the changed nets are
# routed again; the finish stage reads the timing after that route.
set before [start_eco_round]
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
puts [format "Extracted timing of %s: setup %.4f ns, hold %.4f ns" $::env(ECO_FROM) $setup $hold]

if {$setup >= 0 && $hold >= 0} {
  global_route -end_incremental
  puts "Timing passes, so the database is saved unchanged."
  set reports $::env(BUILD_DIR)/reports
  foreach report {summary.txt drc.rpt} {
    file copy -force $reports/$::env(ECO_FROM)_$report $reports/$::env(ECO_TO)_$report
  }
  save_stage $::env(ECO_TO)
} else {
  puts "Buffered [buffer_slow_drivers 0.8 sg13g2_buf_4 200] slow drivers on failing paths."
  repair_timing -setup_margin 0.05 -hold_margin 0.02 -repair_tns 100 -verbose
  finish_eco_round $before
}
