source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_repairs.tcl

# TIMING ROUND
# Runs after the design-rule round, on that round's extracted wires. Where
# setup and hold already pass, the database is saved unchanged and nothing is
# routed again. Otherwise timing is repaired and the changed nets rerouted.
# The finish stage extracts the result and reports its timing.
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
  repair_timing -setup_margin 0.05 -hold_margin 0.02 -repair_tns 100 -verbose
  finish_eco_round $before
}
